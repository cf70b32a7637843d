# One run of a route stage on the test block with the flow's snapshot steps (flow/snapshots.tcl), as
# flow/route.tcl makes it. END_ITER caps a run from the global route (for a snapshot to continue from),
# MINUTES is the stepped run's time. Prints RESULT violations finished.
source flow/route_common.tcl
source flow/snapshots.tcl
source flow/settings/route_schedule.tcl
set work $::env(WORK)
set key [snapshot_key [list $work/groute.odb flow/settings/route_schedule.tcl]]
lassign [snapshot_start $work/snapshots $key] start run_folder next
if {$start ne ""} {
    read_db $start
} else {
    read_db $work/groute.odb
}
set args [list -verbose 1 -output_drc $work/drc.rpt]
if {$next == 0 && [info exists ::env(END_ITER)]} {
    lappend args -droute_end_iter $::env(END_ITER)
}
lassign [snapshot_route $run_folder 2 $next $::env(MINUTES) {*}$args] violations finished
puts "RESULT $violations $finished"
if {!$finished} {
    close [open $work/continue w]
}
