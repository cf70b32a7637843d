#!/bin/sh
# Builds and runs the estimator unit tests: one lane, then the unit at 12, 16 and 24 taps.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/est
mkdir -p "$build"
verilator --binary -Wno-fatal -O2 -j 4 --top-module tb_lane -Mdir "$build/obj_lane" -o tb_lane \
  "$root/tests/unit/est/tb_lane.sv" "$root/rtl/est_lane.sv" > "$build/build_lane.log" 2>&1 \
  || { cat "$build/build_lane.log"; exit 1; }
"$build/obj_lane/tb_lane"
for taps in 12 16 24; do
  verilator --binary --timing -Wno-fatal -O2 --assert --timescale 1ns/1ps -j 4 \
    -GEQ_TAPS=$taps --top-module tb_est -Mdir "$build/obj_$taps" -o tb_est \
    "$root/tests/unit/est/tb_est.sv" "$root/rtl/est.sv" "$root/rtl/est_lane.sv" \
    "$root/rtl/est_divider.sv" "$root/rtl/est_resolve.sv" "$root/rtl/sram_512x32.sv" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$build/build_$taps.log" 2>&1 \
    || { cat "$build/build_$taps.log"; exit 1; }
  "$build/obj_$taps/tb_est" +vectors="${VECTORS:-$root/tests/unit/est}/vectors_$taps.hex"
done
