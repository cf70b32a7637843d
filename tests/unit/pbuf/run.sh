#!/bin/sh
# Build and run the pbuf and seq testbench; extra arguments go to the simulation.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/pbuf
vectors=${VECTORS:-$root/tests/unit/pbuf}
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -O2 --threads 1 \
  --top-module pbuf_tb --Mdir "$build/obj_dir" -o pbuf_tb \
  "$root/tests/unit/pbuf/pbuf_tb.sv" \
  "$root/rtl/pbuf.sv" "$root/rtl/seq.sv" \
  "$root/rtl/sram_512x32.sv" "$root/rtl/clock_gate.sv" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" > "$build/verilator.log" 2>&1
"$build/obj_dir/pbuf_tb" +vectors="$vectors" "$@"
