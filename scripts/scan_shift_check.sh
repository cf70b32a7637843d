#!/bin/bash
# Scan shift check: a pattern shifted through each of the 8 chains of a stitched database arrives intact
# at its scan_out after exactly as many flops as the database links.
#
#   scripts/scan_shift_check.sh [--build DIR] [--cut CHAIN] [DATABASE]
#
# DATABASE defaults to build/flow/final/demod.odb, else build/flow/7_place.odb. --cut opens one link in
# the middle of CHAIN before the netlist is written, which must make the check fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$root/build/scan
cut=-1
database=

while [ $# -gt 0 ]; do
  case "$1" in
    --build)
      build=$(realpath -m "$2")
      shift 2
      ;;
    --cut)
      cut=$2
      shift 2
      ;;
    -*)
      echo "scan_shift_check: unknown option $1"
      exit 2
      ;;
    *)
      database=$1
      shift
      ;;
  esac
done

if [ -z "$database" ]; then
  database=build/flow/final/demod.odb
  [ -f "$database" ] || database=build/flow/7_place.odb
fi
if [ ! -f "$database" ]; then
  echo "scan_shift_check: no database $database"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"

# netlist and chain lengths
echo "scan_shift_check: $database"
SCAN_DATABASE=$(realpath "$database") SCAN_OUT=$build SCAN_CUT=$cut \
  openroad -threads 3 -exit -no_init tb/scan/netlist.tcl > "$build/netlist.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$build/demod.v" ]; then
  echo "scan_shift_check: the netlist was not written, see $build/netlist.log:"
  grep -E "^(Error|\[ERROR)" "$build/netlist.log" | head -5
  exit 1
fi
grep -E "^chain " "$build/netlist.log"
read -r -a lengths < "$build/lengths.txt"
if [ ${#lengths[@]} -ne 8 ]; then
  echo "scan_shift_check: $build/lengths.txt does not hold 8 lengths"
  exit 1
fi

# Kit cells from their functional models with no delay, and the SRAMs from their simulation views.
# Verilator builds the bench, because Icarus 13 ran this netlist for 15 minutes and then crashed.
# The C++ is split into small files and built without optimization, which takes minutes instead of the
# 20 that one file at -Os took, and the short shift run does not need the speed.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$(date +%s)
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v "$build/demod.v" \
  tb/scan/scan_shift_tb.sv > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  echo "scan_shift_check: Verilator cannot build the bench, see $build/verilator.log:"
  grep -E "^%Error" "$build/verilator.log" | head -10
  exit 1
fi
built=$(date +%s)

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
timeout 600 "$build/obj/scan_shift_tb" "${plusargs[@]}" > "$build/sim.log" 2>&1
status=$?
echo "scan_shift_check: built in $((built - start)) s, simulated in $(($(date +%s) - built)) s"
grep -E "^(chain|chains|SCAN SHIFT)" "$build/sim.log"
if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$build/sim.log" && ! grep -q "^SCAN SHIFT FAIL" "$build/sim.log"; then
  exit 0
fi
if ! grep -q "^SCAN SHIFT FAIL" "$build/sim.log"; then
  echo "scan_shift_check: simulation ended without a verdict (exit $status), see $build/sim.log"
  tail -5 "$build/sim.log"
fi
exit 1
