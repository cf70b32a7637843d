# Detailed routing on met1 to met4. The stage saves the router's converged result; the antenna rounds on
# the routed wires run in the ECO stage together with the timing repair, so that each costs one
# incremental route instead of a full one (flow/eco.tcl).
#
# The router keeps snapshots, and a stopped run continues from the newest one with the same global route
# and the same settings files that decide the router's result: the kit, the layers and the router's
# schedule (flow/snapshots.tcl). A run from a snapshot steps through the router's schedule for
# route_resume_minutes and ends with a new snapshot and the file 10_route.continue, on which the Makefile
# starts the stage again.

source flow/common.tcl
source flow/route_common.tcl
source flow/snapshots.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1

set key [snapshot_key [list $out/9_groute.odb flow/settings/kit.tcl flow/settings/layers.tcl \
    flow/settings/route_schedule.tcl]]
lassign [snapshot_start $out/10_route.snapshots $key] start run_folder next
if {$start ne ""} {
    read_timing_libraries
    read_db $start
    read_constraints
    set_layers
} else {
    open_stage 9_groute
}
dont_use_cells

# The routing layers come from set_routing_layers when the stage opens. The router also writes its
# violations every route_drc_report_step iterations (10_route.drc.rpt-N.rpt), to show where the last
# ones lie.
# A pin without an access point (DRT-1231) costs its instance's wires and a new try (eco_route,
# flow/eco_common.tcl).
lassign [eco_route $run_folder $next $route_access_retries $out/10_route.continue $route_snapshots_kept \
    $route_resume_minutes -verbose 1 -output_drc $reports/10_route.drc.rpt \
    -drc_report_iter_step $route_drc_report_step] route_violations finished
if {$finished eq "retry"} {
    puts "detailed routing: continued from the saved snapshot in the stage's next run"
    exit
}
if {!$finished} {
    close [open $out/10_route.continue w]
    puts "detailed routing: $route_violations violations, continued in the stage's next run"
    exit
}
if {$route_violations > 0} {
    error "detailed routing ended its schedule with $route_violations violations, see\
        $reports/10_route.drc.rpt and $out/10_route.snapshots"
}
check_antennas -report_file $reports/10_route.antenna.rpt

global_connect
save_stage 10_route
file delete -force $out/10_route.snapshots
