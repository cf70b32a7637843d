#!/bin/bash
# Build and run the mf testbench.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/mf

python3 "$here/gen_vectors.py"

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -O2 --assert -j 4 \
  --top-module tb_mf -Mdir "$build/obj" -o tb_mf \
  "$here/tb_mf.sv" "$root/rtl/mf.sv" "$root/rtl/sram_256x32.sv" "$root/rtl/clock_gate.sv" \
  "$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$build/build.log" 2>&1
"$build/obj/tb_mf" +vectors="$here" | tee "$build/run.log" | grep -v "^- "

# the checker must catch one flipped bit
if "$build/obj/tb_mf" +vectors="$here" +corrupt > "$build/corrupt.log" 2>&1; then
  echo "tb_mf passed with a corrupted vector"
  exit 1
fi
echo "tb_mf fails with a corrupted vector, as it must"
