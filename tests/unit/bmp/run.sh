#!/bin/sh
# Regenerate the vectors, build and run the bmp testbench.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/bmp"
mkdir -p "$build" "$here/vectors"
python3 "$here/gen_vectors.py" "$here/vectors"
cp "$here/vectors/count.svh" "$build/"
verilator --binary --timing -Wno-fatal -O2 --assert -j 4 --top-module tb_bmp \
  -Mdir "$build/obj_dir" -I"$build" \
  "$root/rtl/bmp.sv" "$here/tb_bmp.sv" > "$build/build.log" 2>&1
cd "$here"
"$build/obj_dir/Vtb_bmp" "$@" | tee "$build/run.log" | grep -v "^- "
grep -q "^PASS" "$build/run.log"

# the checker must catch one flipped bit
if "$build/obj_dir/Vtb_bmp" +corrupt > "$build/corrupt.log" 2>&1 && grep -q "^PASS" "$build/corrupt.log"; then
  echo "tb_bmp passed with a corrupted vector"
  exit 1
fi
echo "tb_bmp fails with a corrupted vector, as it must"
