#!/bin/bash
# Build and run the eq testbench at EQ_TAPS = 12, 16 and 24.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/eq

python3 "$here/gen_vectors.py"

for taps in 12 16 24; do
  out=$build/taps$taps
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal -O2 --assert -j 4 \
    --top-module tb_eq -GEQ_TAPS=$taps -Mdir "$out/obj" -o tb_eq \
    "$here/tb_eq.sv" "$root/rtl/eq.sv" "$root/rtl/eq_adder_tree.sv" "$root/rtl/clock_gate.sv" \
    "$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" > "$out/build.log" 2>&1
  "$out/obj/tb_eq" +vectors="$here" | tee "$out/run.log" | grep -v "^- "
done

# the checker must catch one flipped bit
if "$build/taps16/obj/tb_eq" +vectors="$here" +corrupt > "$build/corrupt.log" 2>&1; then
  echo "tb_eq passed with a corrupted vector"
  exit 1
fi
echo "tb_eq fails with a corrupted vector, as it must"
