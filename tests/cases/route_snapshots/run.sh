#!/bin/bash
# The route and ECO stages' snapshots (flow/snapshots.tcl) on a test block of about 2,600 cells: a run
# from the global route capped after iteration 3, then runs of one step each from its snapshot, which must
# go on with the schedule where the snapshot left it and converge; a truncated snapshot and a changed key
# must not be continued from, and the ECO stage's key of a SPEF must ignore its date line. Run from the
# project's root; a few minutes at 4 threads.
set -euo pipefail
export WORK=build/route_snapshots
threads=${THREADS:-4}
rm -rf "$WORK"; mkdir -p "$WORK"
fail() { echo "route_snapshots: FAIL: $*"; exit 1; }
# 0. A SPEF's key in the ECO stage (flow/eco_common.tcl) ignores its *DATE line (the stage extracts again
# before each run) and no other line.
printf '*SPEF "IEEE 1481-1998"\n*DESIGN "block"\n*DATE "10:00:00 Monday December 28, 2026"\n*D_NET n1 1.0\n' \
    > "$WORK/a.spef"
sed 's/10:00:00/11:00:00/' "$WORK/a.spef" > "$WORK/dated.spef"
sed 's/n1 1.0/n1 1.1/' "$WORK/a.spef" > "$WORK/changed.spef"
keys=$(tclsh <<EOF
source flow/eco_common.tcl
puts [expr {[eco_snapshot_key $WORK/a.spef] eq [eco_snapshot_key $WORK/dated.spef]}]
puts [expr {[eco_snapshot_key $WORK/a.spef] ne [eco_snapshot_key $WORK/changed.spef]}]
EOF
)
[ "$keys" = "1
1" ] || fail "SPEF keys: a new date must keep the key and a changed value must change it ($keys)"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
yosys -q -p "read_verilog tests/cases/route_snapshots/block.v; synth -top block -flatten; dfflibmap -liberty $lib;
    abc -liberty $lib; hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO; opt_clean;
    write_verilog -noattr $WORK/block_syn.v" > "$WORK/synth.log" 2>&1 || fail "synthesis, see $WORK/synth.log"
openroad -threads "$threads" -exit -no_init tests/cases/route_snapshots/place.tcl > "$WORK/place.log" 2>&1 \
    || fail "placement, see $WORK/place.log"
stage() {
    openroad -threads "$threads" -exit -no_init tests/cases/route_snapshots/stage.tcl > "$WORK/$1.log" 2>&1 \
        || fail "run $1, see $WORK/$1.log"
    result=$(sed -n 's/^RESULT //p' "$WORK/$1.log")
    [ -n "$result" ] || fail "run $1 printed no result"
    echo "run $1: $result"
}
# 1. From the global route, iterations 0 to 3 with a snapshot after each.
END_ITER=3 MINUTES=0 stage first
ls "$WORK"/snapshots/run-1/drt_iter3.odb > /dev/null || fail "no snapshot after iteration 3"
# 2. A truncated newer snapshot is passed over for drt_iter3.odb.
head -c 100000 "$WORK"/snapshots/run-1/drt_iter3.odb > "$WORK"/snapshots/run-1/drt_iter9.odb
touch -d '+1 minute' "$WORK"/snapshots/run-1/drt_iter9.odb
MINUTES=0 stage step1
grep -q "does not read back" "$WORK/step1.log" || fail "the truncated snapshot was not reported"
grep -q "run 2: from $WORK/snapshots/run-1/drt_iter3.odb, iteration 4 on" "$WORK/snapshots/history.txt" \
    || fail "run 2 did not continue from iteration 4"
check=$(sed -n 's/^snapshots: \([0-9]*\) violations on the snapshot$/\1/p' "$WORK/step1.log")
last=$(grep -o 'Number of violations = [0-9]*' "$WORK/first.log" | tail -1 | grep -o '[0-9]*$')
[ "$check" = "$last" ] || fail "the check step counted $check violations on a snapshot saved with $last"
# 3. A run of one step from step1's snapshot, then runs of up to 30 minutes until the router converges.
[ -f "$WORK/continue" ] || fail "step1 did not ask for another run"
rm "$WORK/continue"
MINUTES=0 stage step2
grep -q "run 3: from $WORK/snapshots/run-2/drt_iter4.odb, iteration 5 on" "$WORK/snapshots/history.txt" \
    || fail "run 3 did not continue from iteration 5"
last_run=step2
for run in 3 4 5; do
    [ -f "$WORK/continue" ] || break
    rm "$WORK/continue"
    MINUTES=30 stage "step$run"
    last_run=step$run
done
[ ! -f "$WORK/continue" ] || fail "no convergence"
[ "$result" = "0 1" ] || fail "the last run ended with $result"
grep -q "^snapshots: 0 violations after iteration [0-9]* of the schedule$" "$WORK/$last_run.log" \
    || fail "the last run did not converge in a step of the schedule"
# 4. Another key starts from the global route again.
echo "# changed" >> "$WORK/groute.odb"
END_ITER=0 MINUTES=0 stage rekeyed
tail -1 "$WORK/snapshots/history.txt" | grep -q "at the end of the schedule" || fail "the new key continued a snapshot"
grep -q "from the stage's input" "$WORK/snapshots/history.txt" || fail "the new key did not start anew"
echo "route_snapshots: pass"
