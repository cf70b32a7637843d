# Detailed routing on met1 to met4. The stage saves the router's converged result; the antenna rounds on
# the routed wires run in the ECO stage together with the timing repair, so that each costs one
# incremental route instead of a full one (flow/eco.tcl).
#
# The router runs in chunks of route_chunk_iterations iterations (flow/settings/route.tcl). After a chunk
# that leaves violations the routed database is saved as 10_route.partial.odb, and the next chunk routes
# on from it, in the same run or in a later one: a run that is stopped loses at most one chunk. A run of
# the detailed router on a routed database keeps its wires and repairs from them (run final-8: 68,127
# violations saved after two iterations, 68,147 after the next run's first iteration, which took 3
# minutes instead of 30). The saved database is used only when it was routed from the same global route
# by the same scripts and settings (10_route.partial.key). The stage stops when a chunk removes less than
# route_chunk_min_gain of the violations that it started with.

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1

# The key of a saved chunk: the global route's database and the stamp of this stage's scripts and settings.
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
set key [route_key]
set partial $out/10_route.partial.odb
set history_file $out/10_route.partial.txt
set history {}
set saved_key {}
if {[file exists $partial] && [file exists $out/10_route.partial.key] && [file exists $history_file]} {
    set channel [open $out/10_route.partial.key]
    set saved_key [string trim [read $channel]]
    close $channel
}
if {$saved_key eq $key} {
    set channel [open $history_file]
    set history [string trim [read $channel]]
    close $channel
    puts "detailed routing: continuing from $partial, violations after each earlier chunk: $history"
    read_timing_libraries
    read_db $partial
    read_constraints
    set_layers
} else {
    file delete $partial $out/10_route.partial.key $history_file
    open_stage 9_groute
}
dont_use_cells

# The routing layers come from set_routing_layers when the stage opens. The router also writes its
# violations every route_drc_report_step iterations (10_route.drc.rpt-N.rpt), to show where the last
# ones lie.
while 1 {
    set route_violations [detailed_route_counted -verbose 1 -output_drc $reports/10_route.drc.rpt \
        -drc_report_iter_step $route_drc_report_step -droute_end_iter [expr {$route_chunk_iterations - 1}]]
    set before [expr {[llength $history] > 0 ? [lindex $history end] : ""}]
    lappend history $route_violations
    puts "detailed routing: violations after each chunk: $history"
    if {$route_violations == 0} {
        break
    }
    write_db $partial.new
    file rename -force $partial.new $partial
    set channel [open $history_file w]
    puts $channel $history
    close $channel
    set channel [open $out/10_route.partial.key w]
    puts $channel $key
    close $channel
    if {$before ne "" && $route_violations > (1.0 - $route_chunk_min_gain) * $before} {
        error "detailed routing stopped converging: $route_violations violations after a chunk that began\
            with $before, see $reports/10_route.drc.rpt and $partial"
    }
}
check_antennas -report_file $reports/10_route.antenna.rpt

global_connect
save_stage 10_route
file delete $partial $out/10_route.partial.key $history_file
