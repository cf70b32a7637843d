# Global routing, repair on its parasitics, and antenna repair, in two OpenROAD sessions (GROUTE_PART):
# "route" routes the tree database and saves 9_groute_first; "repair" reads it, repairs setup on the
# route's parasitics, routes the whole design again and saves 9_groute. The repair runs in a session of
# its own because in the session that routed, every parasitic update of the repair routes the changed nets
# again in the router's full grid: base-23's and final-10's sizing repairs sat in those updates
# (GlobalRouter::updateDirtyRoutes) for over 20 minutes, where the same repair in a session that read the
# route from disk took 5 minutes.

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
set part $::env(GROUTE_PART)
if {$part ni {route repair}} {
    error "GROUTE_PART must be route or repair, not $part"
}
open_stage [expr {$part eq "route" ? "8_cts" : "9_groute_first"}]
dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A whole global route of the placed design. The router may finish with overflow so that its congestion
# report is complete, and the stage then stops on any overflow, since detailed routing does not converge
# on it. The total is read from the router's own usage table.
# Layers are assigned with their resistance in view, which puts long nets on met3 and met4, whose wire
# has a seventh of the resistance of met1's and met2's (flow/settings/layers.tcl). On base-14's tree
# setup on the global route's parasitics read -1.261 ns with it and -2.189 ns without.
proc global_route_whole {report} {
    global congestion_iterations
    file delete $report
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose -resistance_aware \
        -congestion_report_file $report
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log - overflow]} {
        error "global routing printed no usage table"
    }
    if {$overflow > 0} {
        error "global routing left an overflow of $overflow, see $report"
    }
}
if {$part eq "route"} {
    global_route_whole $reports/9_groute.congestion.rpt
    estimate_parasitics -global_routing
    save_stage 9_groute_first
    report_timing_stage 9_groute_first
    exit
}

# Setup repair on the global route's parasitics (flow/settings/groute.tcl). The route's extra
# rounds detour nets around the congested mux arrays, which the placement estimate cannot see: on
# base-22's route a two-pin net whose pins lie 425 um apart ran 2,401 um, and setup read -2.594 ns
# (TNS -792) against -0.48 ns after the tree (runs/base-22-routing.rst). The drivers of those nets were
# sized for the estimate's loads. The repair runs on the route's parasitics, legalizes only the new and
# resized cells, and routes the whole design again: on base-22's route a round of sizing and pin swaps
# read -0.93 ns on the old route and -2.23 ns (TNS -143) on the new one, whose detours fall on other nets.
# An incremental route does not hold here: in final-9 the nets that a sizing round routed again
# incrementally took new detours (a nand4_4 into 0.495 pF), setup went from -1.704 to -3.628 ns, and the
# next round's incremental route left an overflow of 33; in run base-4 the incremental updates held the
# router for 25 minutes. Electrical and hold repair stay with the tree stage and the ECO stage.
set block [ord::get_db_block]
estimate_parasitics -global_routing
if {[llength $groute_repair_sequence] > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -sequence [join $groute_repair_sequence ,] -skip_last_gasp
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        }
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$master getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    puts "global-route repair: $changed new or resized cells"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route_whole $reports/9_groute.repair.congestion.rpt
    estimate_parasitics -global_routing
    report_timing_stage 9_groute_repair
}

# Antennas by the technology LEF, with the SRAM inputs counted by the gate area in their LEF copies. The
# placed cells stay where they are and only the diodes are placed (flow/route_common.tcl): in run base-12,
# which legalized every cell around 20,424 diodes and routed 40,749 nets again, setup on global-route
# parasitics fell from -0.146 to -0.997 ns; from the same tree with the cells locked it read -0.086 ns.
# The nets that a repair iteration routes again may not fit without overflow where the first route
# needed its extra iterations. The router then widens the set of nets that it routes again, round after
# round: on the final revision's placement (run final-3, 48.3% usage, 42 extra iterations) its first
# iteration had routed 9 times in 50 minutes and not finished. Such overflow is left to the detailed
# router, whose run must converge; on the base's placement no iteration overflowed.
# On base-15b the repair (11,408 diodes; 2,025 nets routed again, then 1,669, 488, 255 and 172) took setup
# on global-route parasitics from -1.513 to -4.916 ns: the nets that it routed again took detours around
# the congested regions, one buffer's net growing to 1.078 pF. It therefore runs only where
# groute_antenna_repair is set, and the ECO stage's rounds on the routed wires (flow/route_common.tcl) take
# the antennas, where the detailed router joins each diode without a new global route.
if {$groute_antenna_repair} {
    repair_antennas_in_place $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    check_placement -verbose
}
check_antennas -report_file $reports/9_groute.antenna.rpt

estimate_parasitics -global_routing
global_connect
check_stage
save_stage 9_groute
report_timing_stage 9_groute
