#!/bin/sh
# Build and run the dout testbench; extra arguments go to the simulation.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/dout
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -O2 --threads 1 \
  --top-module dout_tb --Mdir "$build/obj_dir" -o dout_tb \
  "$root/tests/unit/dout/dout_tb.sv" "$root/rtl/dout.sv" > "$build/verilator.log" 2>&1
"$build/obj_dir/dout_tb" +vectors="$root/tests/unit/dout" "$@"
