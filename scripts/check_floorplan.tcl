# Floorplan and scan targets of a placed database, from the stitched chains on.
#   openroad -exit -no_init scripts/check_floorplan.tcl     (CHECK_ODB overrides build/flow/8_cts.odb)

source flow/settings.tcl
set database build/flow/8_cts.odb
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok what} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global micron
    return [expr {$value / $micron}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]

# outline
set ratio [expr {$die_width / $die_height}]
judge [expr {abs($ratio - $aspect) < 0.01}] [format "aspect %.3f, planned %.2f" $ratio $aspect]

# macros: orientation, margin to the die edge, channels
set macro_boxes {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend macro_boxes [$inst getName] $area
    set macro_area [expr {$macro_area + [overlap $area $core_box]}]
    judge [expr {[$inst getOrient] in {R0 R180 MX MY}}] "[$inst getName] orientation [$inst getOrient]"
    lassign $area x0 y0 x1 y1
    set margin [expr {min($x0, $y0, $die_width - $x1, $die_height - $y1)}]
    judge [expr {$margin >= $core_margin - 0.001}] [format "%s %.2f um from the die edge" [$inst getName] $margin]
    judge [expr {[overlap $area $keepout] == 0.0}] "[$inst getName] outside the keep-out"
}
judge [expr {[llength $macro_boxes] == [llength $macros] / 3 * 2}] "[expr {[llength $macro_boxes] / 2}] macros"
foreach {name box} $macro_boxes {
    foreach {other other_box} $macro_boxes {
        if {$name >= $other} {
            continue
        }
        lassign $box ax0 ay0 ax1 ay1
        lassign $other_box bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < 2.0 * $macro_channel} {
            judge [expr {$gap >= $macro_channel - 0.001}] [format "channel %.1f um between %s and %s" $gap $name $other]
        }
    }
}

# keep-out: hard placement blockage, routing blockages on met1 to met4, and nothing inside
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {![$blockage isSoft] && [overlap $area $keepout] >= $keepout_size * $keepout_size - 1.0} {
        set blocked 1
    }
}
judge $blocked "hard placement blockage over the keep-out"
foreach layer {met1 met2 met3 met4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} {
            continue
        }
        set area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[overlap $area $keepout] >= $keepout_size * $keepout_size - 1.0} {
            set covered 1
        }
    }
    judge $covered "routing blockage on $layer over the keep-out"
}
set inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $keepout] > 0.0} {
        incr inside
    }
}
judge [expr {$inside == 0}] "$inside instances in the keep-out"
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
                set area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                if {$layer in {met1 met2 met3 met4} && [overlap $area $keepout] > 0.0} {
                    incr wires
                }
            }
        }
    }
}
judge [expr {$wires == 0}] "$wires supply wires below met5 in the keep-out"

# utilization: cells, taps, buffers and the clock tree over the core less the macros and the keep-out;
# fill and decap cells, placed after routing, are not counted
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && ![string match {*__fill_*} $name] && ![string match {*__decap_*} $name]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
lassign $core_box cx0 cy0 cx1 cy1
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $macro_area - [overlap $keepout $core_box]}]
set used [expr {$cell_area / $free}]

# The targets count the clock tree. A database from before the tree is judged by its figure times the
# growth that run base-21 measured from the stitched chains to the tree (port buffers, electrical and setup
# repair, both trees and the hold buffers: 1,363,851 to 1,521,521 um2 of cells, 1.116; base-7, on the flow
# before the fitted wire models, grew by 1.056). A change of that growth is seen only on a database with
# the tree.
set tree_growth 1.116
set has_tree 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set has_tree 1
        break
    }
}
if {$has_tree} {
    set judged $used
    set basis "with the clock tree"
} else {
    set judged [expr {$used * $tree_growth}]
    set basis [format "%.1f%% before the clock tree times the growth of %.3f to the tree in run base-21" \
        [expr {100 * $used}] $tree_growth]
}
# The plan is the floorplan's utilization, or the revision's own (PLANNED_UTILIZATION, make final_check).
set planned $utilization
if {[info exists ::env(PLANNED_UTILIZATION)]} {
    set planned $::env(PLANNED_UTILIZATION)
}
judge [expr {abs($judged - $planned) <= 0.02}] \
    [format "utilization %.1f%% (%s), planned %.0f%%" [expr {100 * $judged}] $basis [expr {100 * $planned}]]
# The final revision may fill the base outline to 48%, and no revision more.
judge [expr {$judged <= 0.48}] [format "utilization %.1f%% within 48%%" [expr {100 * $judged}]]

# pins: each on its edge and stretch, on met2 or met3, none in the keep-out
proc macro_box {key} {
    global macros macro_boxes
    set name [lindex $macros [expr {[lsearch -exact $macros $key] + 1}]]
    return [dict get $macro_boxes $name]
}
set sample_stretch [list [lindex [macro_box bank1] 3] [lindex [macro_box bank0] 1]]
set decision_stretch [list [lindex [macro_box surv1] 3] [lindex $keepout 1]]
set misplaced 0
set south_stretch [list [lindex [macro_box table] 2] [lindex [macro_box surv0] 0]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]
    set y [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
    set layer [[$box getTechLayer] getName]
    if {[string match smp_* $name]} {
        set ok [expr {[um [$box xMin]] == 0.0 && $y > [lindex $sample_stretch 0] && $y < [lindex $sample_stretch 1]}]
        set side "west, between u_bank1 and u_bank0"
    } elseif {[string match dec_* $name]} {
        set ok [expr {[um [$box xMax]] == $die_width && $y > [lindex $decision_stretch 0] && $y < [lindex $decision_stretch 1]}]
        set side "east, between u_surv1 and the keep-out"
    } else {
        set ok [expr {[um [$box yMin]] == 0.0 && $x > [lindex $south_stretch 0] && $x < [lindex $south_stretch 1]}]
        set side "south, between u_table and u_surv0"
    }
    if {!$ok || $layer ni {met2 met3}} {
        judge 0 "pin $name at [format "%.2f %.2f" $x $y] on $layer, not $side"
        incr misplaced
    }
}
judge [expr {$misplaced == 0}] "pin sides"

# routing layers: signals on met1 to met4, met5 for the grid alone
judge [expr {$max_layer eq "met4" && $min_layer eq "met1"}] "signal layers $min_layer to $max_layer"
set routed 0
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                incr high
            }
        }
    }
}
if {$routed} {
    judge [expr {$high == 0}] "$high signal wires on met5"
} else {
    puts "skip signal wires on met5: the database is not routed"
}
set straps 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                incr straps
            }
        }
    }
}
judge [expr {$straps > 0}] "$straps met5 supply straps"

# scan chains: walk each from scan_in to scan_out

# The port behind a pin, through clock gates and buffers.
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
                set next [$inst findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$inst findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Scan inputs and output ports that a net reaches, through the buffers that repair added and the delay
# cells that hold repair put into the shift paths (dlygate, dlymetal, clkdlybuf: input A, output X).
proc chain_loads {net} {
    set flops {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
            lappend flops $inst
        } elseif {$pin eq "A" && [regexp {__((clk)?buf_|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
            lassign [chain_loads [[$inst findITerm X] getNet]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
        }
    }
    return [list $flops $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set stitched 0
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set clocks {}
    set ended ""
    while {1} {
        lassign [chain_loads $net] flops ports
        if {[llength $flops] + [llength $ports] != 1} {
            set ended [concat $ports [llength $flops]]
            break
        }
        if {[llength $ports]} {
            set ended [lindex $ports 0]
            break
        }
        set next [lindex $flops 0]
        lappend chain $next
        lappend clocks [source_port [$next findITerm CLK]]
        set net [[$next findITerm Q] getNet]
        if {[llength $chain] > $scan_flops} {
            break
        }
    }
    set wanted [expr {$index < $core_chains ? "clk" : "hclk"}]
    set clean [expr {[llength [lsort -unique $clocks]] == 1 && [lindex $clocks 0] eq $wanted}]
    if {[llength $chain] == 0} {
        judge 0 "chain $index is not stitched"
        continue
    }
    judge [expr {$ended eq "scan_out\[$index\]" && $clean}] "chain $index: [llength $chain] flops on $wanted, ends at $ended"
    judge [expr {![string match {*.stage1$*} [[lindex $chain end] getName]]}] "chain $index does not end on a first synchronizer stage"
    incr stitched [llength $chain]
    if {$index < $core_chains} {
        lappend lengths [llength $chain]
    }
}
if {[llength $lengths]} {
    judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "clk chains balanced, $lengths"
}
judge [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"
foreach inst [$block getInsts] {
    if {![string match {*.stage1$*} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    judge [expr {[llength [lsort -unique $loads]] == 1}] "[$inst getName] feeds only its second stage"
}
set wrong 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [source_port $enable] ne "scan_en"} {
        incr wrong
    }
}
judge [expr {$wrong == 0}] "$wrong scan and clock-gate enables off scan_en"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
