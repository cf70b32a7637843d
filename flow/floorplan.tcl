# Floorplan: outline, macros, keep-out and pins. openroad -threads 8 -exit flow/floorplan.tcl

source flow/common.tcl

read_timing_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $out/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# macros by query
set macro_insts {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        lappend macro_insts $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macro_insts] != [expr {[llength $macros] / 3}]} {
    error "found [llength $macro_insts] macros, the floorplan places [expr {[llength $macros] / 3}]"
}
puts [format "synthesized cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# outline
# Free area = growth x cell area / utilization, core = free + macros + keep-out within the core,
# die = core + margin on every side, die width = aspect x die height.
set inside_keepout [expr {($keepout_size - $core_margin) ** 2}]
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set core_area [expr {$growth * $cell_area / $utilization + $macro_area + $inside_keepout}]
    set margins [expr {2.0 * $core_margin}]
    set b [expr {-($aspect * $margins + $margins)}]
    set c [expr {$margins * $margins - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set die_width [expr {$aspect * $die_height}]
}
# The core starts on the site and row grid, and has the same margin at the top and the right.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set rows [expr {int(ceil(($die_height - 2.0 * $core_bottom) / $row_height))}]
set sites [expr {int(ceil(($die_width - 2.0 * $core_left) / $site_width))}]
set core_right [format %.2f [expr {$core_left + $sites * $site_width}]]
set core_top [format %.2f [expr {$core_bottom + $rows * $row_height}]]
set die_width [format %.2f [expr {$core_right + $core_left}]]
set die_height [format %.2f [expr {$core_top + $core_bottom}]]
set core_left [format %.2f $core_left]
set core_bottom [format %.2f $core_bottom]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts "die $die_width x $die_height um, core $core_left $core_bottom $core_right $core_top"
make_tracks
set_layers

# macro places
# Each macro is found by its instance name and placed from its LEF size, the core edge and the channel.
proc macro_size {name} {
    global block micron
    set master [[$block findInst $name] getMaster]
    return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}
foreach {key name orientation} $macros {
    set instance($key) $name
    set turn($key) $orientation
    lassign [macro_size $name] width($key) height($key)
}
# The west column is placed from the core edges first. Its neighbours then take their places from where
# the column's macros actually landed, since place_macro moves each one onto the routing grid, and keep
# a guard of one micron on top of the channel.
proc place_at {key x y {edge none}} {
    global block instance turn height core_left core_bottom core_top site_width row_height
    global gcell_size gcell_edge_low gcell_edge_high min_edge_strip
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
    if {$y + $height($key) > $core_top} {
        set y [expr {$y - $row_height}]
    }
    # The edge that faces the logic is moved away from the core edge, a row at a time, until it covers
    # only a sliver of its global-routing gcell row (see settings).
    # A macro that leaves the core edge leaves at least min_edge_strip to it, room for rows that the
    # grid's channel repair can reach (a strip of 7.6 um above u_gram stopped it with PDN-0179).
    set step [expr {$edge eq "bottom" ? -$row_height : $row_height}]
    set y0 $y
    if {$edge eq "top"} {
        set at_core_edge [expr {$y0 - $core_bottom < $row_height}]
    } else {
        set at_core_edge [expr {$core_top - $y0 - $height($key) < $row_height}]
    }
    for {set tries 0} {$tries <= 40} {incr tries} {
        if {$tries > 0} {
            [$block findInst $instance($key)] setPlacementStatus UNPLACED
        }
        place_macro -macro_name $instance($key) -location [list $x $y] -orientation $turn($key)
        set box [[$block findInst $instance($key)] getBBox]
        if {$edge eq "none"} {
            break
        }
        if {$edge eq "top"} {
            set sliver [expr {fmod([um [$box yMax]], $gcell_size)}]
        } else {
            set sliver [expr {$gcell_size - fmod([um [$box yMin]], $gcell_size)}]
        }
        set moved [expr {abs($y - $y0)}]
        if {$sliver >= $gcell_edge_low && $sliver <= $gcell_edge_high && (!$at_core_edge || $moved < 0.01 || $moved >= $min_edge_strip)} {
            break
        }
        set y [expr {$y + $step}]
    }
    if {$tries > 40} {
        error "no place for $instance($key) with its $edge edge on a sliver of a gcell row"
    }
    set inst [$block findInst $instance($key)]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc um {value} {
    global micron
    return [expr {$value / double($micron)}]
}
set guard 1.0
set place(bank1) [place_at bank1 $core_left $core_bottom top]
set place(bank0) [place_at bank0 $core_left [expr {[lindex $place(bank1) 3] + $sample_gap}] top]
set place(gram) [place_at gram $core_left [expr {$core_top - $height(gram)}] bottom]
set place(table) [place_at table [expr {[lindex $place(bank1) 2] + $macro_channel + $guard}] $core_bottom top]
set place(surv2) [place_at surv2 [expr {[lindex $place(gram) 2] + $macro_channel + $guard}] [expr {$core_top - $height(surv2)}] bottom]
set place(surv0) [place_at surv0 [expr {$core_right - $width(surv0) - $guard}] $core_bottom top]
set place(surv1) [place_at surv1 [expr {$core_right - $width(surv1) - $guard}] [expr {[lindex $place(surv0) 3] + $macro_channel + $guard}] top]
foreach key {bank1 bank0 gram table surv2 surv0 surv1} {
    puts [format "%-6s %-26s %-4s at %8.2f %8.2f to %8.2f %8.2f" $key $instance($key) $turn($key) {*}$place($key)]
}

set gram_channel [expr {[lindex $place(gram) 1] - [lindex $place(bank0) 3]}]
if {$gram_channel < $macro_channel} {
    error [format "the west column does not fit: %.1f um between u_bank0 and u_gram" $gram_channel]
}
set keepout_bottom [expr {$die_height - $keepout_size}]
set decision_edge [expr {$keepout_bottom - [lindex $place(surv1) 3]}]
if {$decision_edge < $macro_channel} {
    error [format "the east edge has %.1f um left for the decision port" $decision_edge]
}
set south_gap [expr {[lindex $place(surv0) 0] - [lindex $place(table) 2]}]
if {$south_gap < $macro_channel} {
    error [format "the south edge has %.1f um left for the bus and test pins" $south_gap]
}

# keep-out for the process monitor: no cells and no signal wires on met1 to met4
set keepout_left [expr {$die_width - $keepout_size}]
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
set tech [ord::get_db_tech]
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_left * $micron)}] [expr {round($keepout_bottom * $micron)}] \
        [expr {round($die_width * $micron)}] [expr {round($die_height * $micron)}]
}

# Each macro's pins lie on its edge that faces the logic, in a gcell row of which the macro covers only a
# sliver. In run base-6 all 60 gcells over capacity at global routing lay in that row along u_table's
# pins or at the mouth of the channel west of it: the row had 0 to 4 vertical tracks left to the row
# above it, and cells there compete with the pins for them. The rest of that row is kept free of cells:
# the rows are cut back from the macros in y as far as the next gcell boundary beyond the farthest pin
# edge (a placement blockage there would hold the taps that the rows get, DPL-0033 in run base-7).
set pin_edges {bank1 top bank0 top gram bottom table top surv2 bottom surv0 top surv1 top}
set pin_row_halo $macro_halo
foreach {key edge} $pin_edges {
    lassign $place($key) x0 y0 x1 y1
    if {$edge eq "top"} {
        set reach [expr {(floor($y1 / $gcell_size) + 1) * $gcell_size - $y1}]
    } else {
        set reach [expr {$y0 - floor($y0 / $gcell_size) * $gcell_size}]
    }
    set pin_row_halo [expr {max($pin_row_halo, $reach)}]
    puts [format "pin row of %-6s %s edge, %.2f um to the gcell boundary" $key $edge $reach]
}
# The channels between neighbouring macros take only buffers (soft blockages), so that the placer does
# not fill them with logic whose wires crowd their mouths.
foreach {a b side} {bank1 table x gram surv2 x surv0 surv1 y} {
    lassign $place($a) ax0 ay0 ax1 ay1
    lassign $place($b) bx0 by0 bx1 by1
    if {$side eq "x"} {
        set channel [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } else {
        set channel [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
    create_blockage -region $channel -soft
    puts [format "channel %-6s %-6s %8.2f %8.2f to %8.2f %8.2f" $a $b {*}$channel]
}

# Rows stop at the macros, and in y at the pin rows above. cut_rows leaves the keep-out alone, so the rows that reach into it are cut
# back to its west edge here.
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_row_halo -row_min_width $tap_row_width
set keepout_x [expr {round($keepout_left * $micron)}]
set keepout_y [expr {round($keepout_bottom * $micron)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set name [$row getName]
    set site_def [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [expr {($keepout_x - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$count * $spacing >= $tap_row_width * $micron} {
        odb::dbRow_create $block $name $site_def $x $y $orient HORIZONTAL $count $spacing
    }
}

# pins by edge, spread evenly over the free stretch of each edge and put on routing tracks
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
proc spread_pins {names edge low high} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($high - $low) / ($count + 1)}]
    for {set index 0} {$index < $count} {incr index} {
        set place [expr {$low + ($index + 1) * $step}]
        if {$edge eq "south"} {
            set x [expr {0.23 + round(($place - 0.23) / 0.46) * 0.46}]
            place_pin -pin_name [lindex $names $index] -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0} -force_to_die_boundary
        } else {
            set y [expr {0.34 + round(($place - 0.34) / 0.68) * 0.68}]
            set x [expr {$edge eq "west" ? 1.0 : $die_width - 1.0}]
            place_pin -pin_name [lindex $names $index] -layer met3 -location [list $x $y] -pin_size {2.0 0.3} -force_to_die_boundary
        }
    }
}

set sample_pins [concat smp_valid smp_ready smp_sop [port_bits smp_data*]]
spread_pins $sample_pins west [lindex $place(bank1) 3] [lindex $place(bank0) 1]

set decision_pins [concat dec_ready dec_valid dec_sop dec_eop dec_err [port_bits dec_data*]]
spread_pins $decision_pins east [lindex $place(surv1) 3] $keepout_bottom

set south_pins [concat clk rst_n test_mode scan_en [port_bits scan_in*] [port_bits scan_out*] hclk hresetn irq \
    ahb_hsel ahb_hready ahb_hwrite [port_bits ahb_htrans*] [port_bits ahb_hsize*] [port_bits ahb_haddr*] \
    [port_bits ahb_hwdata*] ahb_hreadyout ahb_hresp [port_bits ahb_hrdata*]]
spread_pins $south_pins south [lindex $place(table) 2] [lindex $place(surv0) 0]

set placed [expr {[llength $sample_pins] + [llength $decision_pins] + [llength $south_pins]}]
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed pins of [llength [$block getBTerms]]"
}

save_stage 1_floorplan
report_timing_stage 1_floorplan
