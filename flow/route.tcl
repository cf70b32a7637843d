# Detailed routing on met1 to met4. The stage saves the router's converged result; the antenna rounds on
# the routed wires run in the ECO stage together with the timing repair, so that each costs one
# incremental route instead of a full one (flow/eco.tcl).
#
# The router runs its whole schedule in one call and writes its database after every iteration
# (detailed_route_debug -snapshot_dir with the debug group 'snapshot', files
# drt_iterN.odb) into a folder of this run under
# 10_route.snapshots/. A run that is stopped continues in its next run from the newest snapshot that
# reads back, provided that the snapshot was routed from the same global route by the same scripts and
# settings (10_route.snapshots/key). A run of the detailed router on a routed database keeps its wires and
# repairs from them (run final-8: 68,127 violations saved after two iterations, 68,147 after the next
# run's first iteration, which took 3 minutes instead of 30), but it begins the router's schedule again.
# The chunks of ten iterations that served before began it again every ten iterations, and on base-22's
# route the restarted iterations removed 2 to 6% each where the first run's iteration 10 removed 42%
# (runs/base-22-routing.rst). A run therefore ends only at convergence or at the end of the schedule.
# A snapshot is a database on disk and not a result: its violations are counted again by the run that
# continues from it, and the stage saves nothing else until the router has converged.

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1

# The key of a snapshot: the global route's database and the stamp of this stage's scripts and settings.
proc route_key {} {
    global out
    set key {}
    foreach file [list $out/9_groute.odb $out/10_route.sha] {
        if {![file exists $file]} {
            error "detailed routing: $file is missing"
        }
        lappend key [lindex [exec sha256sum $file] 0]
    }
    return $key
}

# The snapshots of earlier runs with this key, newest first. A snapshot of a run that was stopped while
# it was written does not read back; a child OpenROAD session tries each one.
proc route_snapshots {folder} {
    set files {}
    foreach file [glob -nocomplain -directory $folder -type f run-*/drt_iter*.odb] {
        lappend files [list [file mtime $file] $file]
    }
    set newest {}
    foreach entry [lsort -decreasing -integer -index 0 $files] {
        lappend newest [lindex $entry 1]
    }
    return $newest
}
proc readable_db {file} {
    set script [file join [file dirname $file] read_check.tcl]
    set channel [open $script w]
    puts $channel "read_db [list $file]"
    puts $channel {puts "instances: [llength [[ord::get_db_block] getInsts]]"}
    close $channel
    return [expr {![catch {exec openroad -no_init -exit $script 2>@1} message]
        && [string match "*instances: *" $message]}]
}

set key [route_key]
set folder $out/10_route.snapshots
set saved_key {}
if {[file exists $folder/key]} {
    set channel [open $folder/key]
    set saved_key [string trim [read $channel]]
    close $channel
}
if {$saved_key ne $key} {
    file delete -force $folder
}
file mkdir $folder
set channel [open $folder/key w]
puts $channel $key
close $channel

set start {}
foreach file [route_snapshots $folder] {
    if {[readable_db $file]} {
        set start $file
        break
    }
    puts "detailed routing: $file does not read back"
}
set runs [llength [glob -nocomplain -directory $folder -type d run-*]]
set run_folder $folder/run-[expr {$runs + 1}]
file mkdir $run_folder
set channel [open $folder/history.txt a]
if {$start ne ""} {
    puts "detailed routing: run [expr {$runs + 1}] continues from $start"
    puts $channel "run [expr {$runs + 1}]: from $start"
    close $channel
    read_timing_libraries
    read_db $start
    read_constraints
    set_layers
} else {
    puts $channel "run [expr {$runs + 1}]: from 9_groute.odb"
    close $channel
    open_stage 9_groute
}
dont_use_cells

# Only the newest snapshots are kept while the router runs (scripts/prune_snapshots.sh, which ends with
# this session).
exec scripts/prune_snapshots.sh [pid] $run_folder $route_snapshots_kept >@stdout 2>@stderr &

# The routing layers come from set_routing_layers when the stage opens. The router also writes its
# violations every route_drc_report_step iterations (10_route.drc.rpt-N.rpt), to show where the last
# ones lie.
# The snapshot folder takes effect with the router's debug group 'snapshot' (seen on this OpenROAD: without
# the debug level no snapshot was written).
detailed_route_debug -snapshot_dir $run_folder
set_debug_level DRT snapshot 1
set route_violations [detailed_route_counted -verbose 1 -output_drc $reports/10_route.drc.rpt \
    -drc_report_iter_step $route_drc_report_step]
set channel [open $folder/history.txt a]
puts $channel "run [expr {$runs + 1}]: $route_violations violations at the end of the schedule"
close $channel
if {$route_violations > 0} {
    error "detailed routing ended its schedule with $route_violations violations, see\
        $reports/10_route.drc.rpt and $folder"
}
check_antennas -report_file $reports/10_route.antenna.rpt

global_connect
save_stage 10_route
file delete -force $folder
