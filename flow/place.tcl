# Port buffers, electrical repair and detailed placement.

source flow/common.tcl
open_stage 6_stitch
dont_use_cells
estimate_parasitics -placement

# read-data buffers beside the SRAMs
# The placer puts each capture flop near the logic that it feeds, up to 330 um from its dout0 pin, and
# the routed wire then loaded a pin with up to 344 fF against its 27.56 fF limit in run base-7. A buffer
# goes into the first row beside each pin, outside the gcell row that is kept free along the pins, and
# drives the long wire. It is kept from repair so that it stays there under its own name.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set read_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout0\[(\d+)\]$} [[$iterm getMTerm] getName] - bit] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        set nearest ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $x && $x <= [$box xMax]
                && ($nearest eq "" || abs([$box yCenter] - $y) < abs([$nearest yCenter] - $y))} {
                set nearest $box
            }
        }
        set name [$inst getName]_read_buffer_$bit
        set buffer [insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/dout0\[$bit\]]] \
            -buffer_cell $sram_read_buffer -location [list [expr {$x / double($micron)}] [expr {[$nearest yCenter] / double($micron)}]] \
            -buffer_name $name -net_name [$inst getName]_dout0_$bit]
        [sta::sta_to_db_inst $buffer] rename $name
        lappend read_buffers $name
    }
}
# supplies first, since a dont_touch cell takes no new connection
global_connect
set_dont_touch [get_cells $read_buffers]
puts "[llength $read_buffers] read-data buffers beside the SRAMs"

# Repair leaves nets under case analysis alone, so scan_en (one load on every flop and clock gate) and
# test_mode are freed while the port buffers and the trees behind them are built, then held again.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair on the placement estimates, since global placement keeps none of its repair (flow/gplace.tcl),
# to its own end (flow/settings/repair.tcl).
# On base-15d the electrical repair above added 7.5% of area and left -2.359 ns of setup at ss; the setup
# repair itself adds about 0.1%. A tie cell abutting some cells breaks npc.2, so it keeps a site free on
# each side in every legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# re-spread after the repairs
# Global placement spreads the cells at the target density over only part of the free area, since the cells
# before repair need less (base-16: 42.5% of the free area against 0.55), and the electrical repair then
# inserts its buffers in place: on base-16 it added 7.5% of area where the cells already sat, up to 70% cell
# density in 250 um squares of u_trl while the north and south strips of the core stayed under 25%, and its
# first global route overflowed 38,562 times. Nesterov placement again from the legalized positions, with a
# high first density penalty so that the cells keep their order, spreads them into the free strips, and a
# second setup repair takes back what the moves cost (runs/base-19-trials.rst). The read-data buffers, legal
# by now, are held where they are while it runs.
# Run base-19 re-spread before the first setup repair and legalization: the read-data buffers, held
# unlegalized, failed the placement check, and the one setup repair stopped at -1.895 ns.
foreach name $read_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
set respread_options [list -skip_initial_place -density $place_density -overflow $respread_overflow \
    -init_density_penalty $respread_density_penalty]
if {$respread_routability} {
    lappend respread_options -routability_driven
    if {$respread_use_grt} {
        lappend respread_options -routability_use_grt
    }
}
global_placement {*}$respread_options
foreach name $read_buffers {
    [$block findInst $name] setPlacementStatus PLACED
}

# pin access
# The router reaches the pins of small many-pin cells only with room beside them, so those cells keep free
# sites to their right from here on (flow/settings/spread.tcl).
set pin_dense {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr pins
            }
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
        if {$pins / $area >= $pin_dense_ratio} {
            lappend pin_dense [$master getName]
        }
    }
}
puts "place: [llength $pin_dense] pin-dense masters keep $pin_dense_padding free sites to their right"
set_placement_padding -masters $pin_dense -right $pin_dense_padding
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
# cells added since the grid was built take their supplies
global_connect
check_stage
save_stage 7_place
report_timing_stage 7_place
