#!/bin/sh
# Build and run the trb testbench; extra arguments go to the simulation.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/trb
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -O2 --threads 1 \
  --top-module trb_tb --Mdir "$build/obj_dir" -o trb_tb \
  "$root/tests/unit/trb/trb_tb.sv" \
  "$root/rtl/trb.sv" "$root/rtl/trb_reversal.sv" "$root/rtl/dout.sv" \
  "$root/rtl/sram_256x32.sv" "$root/rtl/clock_gate.sv" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" > "$build/verilator.log" 2>&1
"$build/obj_dir/trb_tb" +vectors="$root/tests/unit/trb" "$@"
