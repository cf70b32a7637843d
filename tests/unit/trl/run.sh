#!/bin/sh
# Sanity check of the model, vectors, then the trl testbench on both sets.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/trl"
mkdir -p "$build"
python3 "$here/sanity.py"
python3 "$here/gen_vectors.py"
verilator --binary --timing -Wno-fatal -O2 --assert -j 4 --top-module tb_trl \
  -Mdir "$build/obj_dir" \
  "$root/rtl/trl.sv" "$root/rtl/trl_flags.sv" "$root/rtl/trl_frequency.sv" "$root/rtl/trl_acs.sv" "$root/rtl/trl_lookup.sv" "$root/rtl/trl_multiplier.sv" "$root/rtl/clock_gate.sv" \
  "$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" "$here/tb_trl.sv" > "$build/build.log" 2>&1
cd "$here"
for set in vectors_a vectors_b; do
  "$build/obj_dir/Vtb_trl" +vectors=$set | tee "$build/run_$set.log" | grep -v "^- "
  grep -q "^PASS" "$build/run_$set.log"
done

# the checker must catch one flipped bit
if "$build/obj_dir/Vtb_trl" +vectors=vectors_a +corrupt > "$build/corrupt.log" 2>&1 \
   && grep -q "^PASS" "$build/corrupt.log"; then
  echo "tb_trl passed with a corrupted vector"
  exit 1
fi
echo "tb_trl fails with a corrupted vector, as it must"

# Every operand pair of the Booth multiplier. Built with -O0, because with
# -O2 this Verilator lost the counters of the loop and passed a broken array.
verilator --binary --timing -Wno-fatal -O0 -j 4 --top-module tb_multiplier \
  -Mdir "$build/multiplier_dir" \
  "$root/rtl/trl_multiplier.sv" "$here/tb_multiplier.sv" > "$build/multiplier_build.log" 2>&1
"$build/multiplier_dir/Vtb_multiplier" | tee "$build/multiplier.log" | grep -v "^- "
grep -q "^PASS" "$build/multiplier.log"
