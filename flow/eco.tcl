# Timing ECO on the routed database: extracted parasitics at both corners, electrical, setup and hold
# repair, legalization of the new and resized cells only, and detailed routing of the nets that they
# touch. Parasitics at global routing are estimates, so the last repair is made here on extracted ones.
#
# The detailed route keeps snapshots (flow/snapshots.tcl). A run that was stopped in it continues from the
# newest snapshot with the same routed database, parasitics and settings files, which already holds the
# repair and the new global route, so the repair is not made again; such a run ends after
# route_resume_minutes with 10_eco.continue, on which the Makefile starts the stage again. The antenna rounds'
# routes keep snapshots the same way, and each converged route is saved, so that a stopped stage goes on
# with the round that it was in (eco_antenna_rounds, flow/eco_common.tcl).

source flow/common.tcl
source flow/route_common.tcl
source flow/snapshots.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set key [eco_snapshot_key [concat [list $out/10_route.odb $out/10_route.slow.spef $out/10_route.fast.spef] \
    $settings_files]]
# A run after one that saved a converged route (the ECO's own, or an antenna round's) goes on with the next
# antenna round (eco_round_start, flow/eco_common.tcl).
lassign [eco_round_start $out $key] round_saved start round_folder round_next
if {$round_saved >= 0} {
    puts "eco: goes on with antenna round [expr {$round_saved + 1}] from $start"
    read_timing_libraries
    read_db $start
    read_constraints
    set_layers
    dont_use_cells
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set round [expr {$round_saved + 1}]
} else {
    set round 0
    lassign [snapshot_start $out/10_eco.snapshots $key] start run_folder next
    if {$start ne ""} {
        read_timing_libraries
        read_db $start
        read_constraints
        set_layers
        dont_use_cells
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    } else {
        open_stage 10_route
        dont_use_cells
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

        # Parasitics of each corner from its own extraction (flow/extract.tcl, one session per corner).
        foreach corner {slow fast} {
            read_spef -corner $corner $out/10_route.$corner.spef
        }
        report_timing_stage 10_eco_before

        # The state of every cell and every signal net's pins before the repair, to find what it changed.
        set block [ord::get_db_block]
        array set before {}
        foreach inst [$block getInsts] {
            set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        array set pins_before {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                set pins_before([$net getName]) [net_pins $net]
            }
        }

        repair_design
        repair_timing -setup -setup_margin $setup_margin -max_iterations $eco_setup_iterations -skip_last_gasp
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $hold_margin
        set_case_analysis 0 [get_ports scan_en]

        # Only new and resized cells move in legalization.
        set locked {}
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isFixed]} {
                continue
            }
            if {[info exists before($name)] && [lindex $before($name) 0] eq [$master getName]} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            } else {
                lappend changed $inst
            }
        }
        puts "eco: [llength $changed] new or resized cells"
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        # Nets whose pins are new, resized or moved lose their wires and are routed again, and so do nets whose
        # pins changed with every cell in place: the repair's pin swaps and the loads that its buffering and
        # cloning moved to new nets. Run final-11 (flow of fc3a63d) kept the wires of 186 such nets, and its
        # detailed route stopped on DRT-0206 with 23 of them not reaching their pins.
        array set nets {}
        foreach net [$block getNets] {
            set name [$net getName]
            if {[$net getSigType] ni {POWER GROUND}
                && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
                set nets($name) $net
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set now [list [[$inst getMaster] getName] [$inst getLocation]]
            if {[info exists before($name)] && $before($name) eq $now} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    set nets([$net getName]) $net
                }
            }
        }
        foreach {name net} [array get nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: [array size nets] nets routed again"
        # The changed nets get guides from a whole global route of the design, and the detailed router routes the
        # nets that have no wire. The incremental global route that served before did not end: run base-13's ECO
        # (20,187 nets, on the technology LEF's wire models) sat 13 minutes in its widening rounds, and the same
        # ECO with the fitted models (24,971 nets) sat in the maze routing of its dirty nets for 35 minutes with
        # the router's 50 rounds against overflow and for 15 with 5, each until it was stopped. A whole global
        # route of that ECO's database took about 15 minutes and left overflow. Overflow that the route leaves
        # goes to the detailed router, whose run must converge.
        # The layer adjustments are those of global routing (flow/settings/groute.tcl).
        foreach {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion -resistance_aware -congestion_iterations $eco_congestion_iterations
    }
}

# The routing layers come from set_routing_layers when the stage opens. A pin without an access point
# (DRT-1231) costs its instance's wires and a new try (eco_route, flow/eco_common.tcl).
if {$round == 0} {
    lassign [eco_route $run_folder $next $eco_access_retries $out/10_eco.continue \
        $route_snapshots_kept $route_resume_minutes -verbose 1 -output_drc $reports/10_eco.drc.rpt] \
        route_violations finished
    if {$finished eq "retry"} {
        puts "eco: continued from the saved snapshot in the stage's next run"
        exit
    }
    if {!$finished} {
        close [open $out/10_eco.continue w]
        puts "eco: $route_violations violations, continued in the stage's next run"
        exit
    }
    if {$route_violations > 0} {
        error "eco: detailed routing left $route_violations violations, see $reports/10_eco.drc.rpt"
    }
    eco_round_save $out $key 0
    file delete -force $out/10_eco.snapshots
    set round 1
    set round_folder {}
    set round_next -1
}
# Antenna rounds on the routed wires, with every other cell in place (flow/eco_common.tcl).
set state [eco_antenna_rounds $diode_cell $route_antenna_rounds $reports/10_eco.antenna.rpt \
    $reports/10_eco.drc.rpt $routing_adjustments $eco_congestion_iterations $out $key $round $round_folder \
    $round_next $eco_access_retries $out/10_eco.continue $route_snapshots_kept $route_resume_minutes]
if {$state eq "stopped"} {
    exit
}

global_connect
check_stage
save_stage 10_eco
file delete -force $out/10_eco.snapshots {*}[glob -nocomplain $out/10_eco.round-*]

# Timing after the ECO is measured on the final database by the corner views (flow/corner.tcl).
