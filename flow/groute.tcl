# Global routing, incremental repair on its parasitics, and antenna repair.

source flow/common.tcl
set ::clock_tree_built 1
open_stage 8_cts
dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router may finish with overflow so that its congestion report is complete. The stage then stops on
# overflow, because detailed routing does not converge on it, except for single wires in gcells that a
# macro edge crosses (see settings).
proc check_overflow {report} {
    global macro_edge_overflow
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        }
    }
    set edge_gcells 0
    foreach {- overflow x0 y0 x1 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        # within one gcell of the macro's outline, on either side
        set gcell [expr {$x1 - $x0}]
        set on_edge 0
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            set near [expr {$x0 < $mx1 + $gcell && $mx0 - $gcell < $x1 && $y0 < $my1 + $gcell && $my0 - $gcell < $y1}]
            set deep [expr {$x0 >= $mx0 + $gcell && $x1 <= $mx1 - $gcell && $y0 >= $my0 + $gcell && $y1 <= $my1 - $gcell}]
            if {$near && !$deep} {
                set on_edge 1
            }
        }
        if {!$on_edge || $overflow > 1} {
            error "global routing overflow of $overflow at ($x0, $y0), not a single wire at a macro edge, see $report"
        }
        incr edge_gcells
    }
    if {$edge_gcells > $macro_edge_overflow} {
        error "global routing left $edge_gcells gcells over capacity along macro edges, see $report"
    }
    puts "global routing: $edge_gcells gcells with one wire over capacity along macro edges"
    return $edge_gcells
}

file delete $reports/9_groute.congestion.rpt $reports/9_groute.repair.congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $reports/9_groute.congestion.rpt
set edge_overflow [check_overflow $reports/9_groute.congestion.rpt]
estimate_parasitics -global_routing
report_timing_stage 9_groute_first

# Timing is not repaired here. On global-route parasitics, repair and legalization held the router in
# incremental updates that had not finished after 25 minutes (run base-4), so the last setup and hold
# misses are left to the ECO stage on the routed database, where the parasitics are extracted.

# Antennas by the technology LEF, with the SRAM inputs counted by the gate area in their LEF copies.
# Repair here reroutes the changed nets incrementally, and the incremental router stops on any overflow
# (GRT-0232, run base-4, after 45 minutes of rerouting for 5,879 diodes). With the single wires at macro
# edges left in, diodes are therefore inserted after detailed routing only, by the route stage's rounds.
if {$edge_overflow == 0} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    check_placement -verbose
    check_antennas -report_file $reports/9_groute.antenna.rpt
} else {
    puts "antenna repair left to detailed routing: $edge_overflow gcells with one wire over capacity"
}

estimate_parasitics -global_routing
global_connect
check_stage
save_stage 9_groute
report_timing_stage 9_groute
