# Clock trees, timing repair against the propagated clocks, and legalization.

source flow/common.tcl
open_stage 7_place
dont_use_cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Latency of a clock pin's rising edge in ns at the corner that the tree is balanced at, midway between
# early and late, as the port budgets count it. Reading the pin's arrival first times the design only up
# to the pin's level.
proc latency {pin} {
    global cts_balance_corner
    get_property [get_pins $pin] arrival_max_rise
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    return [expr {[dict get [lindex [dict values $times] 0] $cts_balance_corner] * 1e9}]
}

proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [latency $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    set iterm [output_iterm $inst]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && [get_property [get_cells [$inst getName]] is_buffer]}]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [is_buffer $inst])} {
            return $iterm
        }
    }
    return NULL
}

# Clock pins of the registers that a clock net reaches through buffers. A clock gate ends the search, and
# the SRAMs are no registers here.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend found {*}[registers_below $output]
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]
                && ![get_property [get_cells [$inst getName]] is_clock_gate]} {
            lappend found [pin_name $iterm]
        }
    }
    return $found
}

proc source_net {clock} {
    return [[[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]] getNet]
}

# every net of a clock's network below a net, through buffers and clock gates
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_buffer $inst] || [get_property [get_cells [$inst getName]] is_clock_gate]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend found {*}[tree_nets $output]
            }
        }
    }
    return $found
}

# SRAM clocks and their capture flops
# Each macro's clock pin is taken off the net before the tree is built and gets a leaf of its own after.
# The read data is valid after the falling edge and is taken at the next rising edge, by the flops found
# from the macro's dout0 pins.
set sram_capture {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $macro_clock_pin]
    set capture {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/dout0*] -endpoints_only -flat] {
        set flop [sta::sta_to_db_inst [$pin instance]]
        lappend capture [pin_name [clock_input $flop]]
    }
    set capture [lsort -unique $capture]
    if {[llength $capture] == 0} {
        error "no capture flops found for [$inst getName]"
    }
    puts "[$inst getName]: [llength $capture] capture flops"
    lappend sram_capture $inst $capture
    $clock_pin disconnect
}

# Clock gates at the centre of their registers
# The gated branch then starts where its load is, like the free branches of the tree.
set clock_gates [get_cells -filter "is_clock_gate == 1" *]
set gated_nets {}
foreach gate $clock_gates {
    set inst [sta::sta_to_db_inst $gate]
    set net [output_net $inst]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    lappend gated_nets [$net getName]
}
puts "[llength $clock_gates] clock gates placed at the centre of their registers"

# trees of clk and hclk on met3 and met4, and one below each clock gate
# Listing the nets leaves the tree builder's latency balancing off. It balances gated branches only by
# whole buffers on its own estimate, 1.3 ns apart in run base-7, so they are balanced below on timing.
set clock_nets {}
foreach clock [all_clocks] {
    lappend clock_nets [[source_net $clock] getName]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -macro_clustering_size $cts_gate_cluster_size \
    -repair_clock_nets -apply_ndr none -clk_nets [join [concat $clock_nets $gated_nets]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# single-fanout stages
# Having put the clock gates in a tree of their own, the tree builder starts the register tree with a
# buffer that drives only the register tree's top buffer beside it, 0.34 ns at ss for nothing. A buffer
# whose only load is another buffer is taken out.
set bypassed 0
foreach clock [all_clocks] {
    foreach net [tree_nets [source_net $clock]] {
        set upper [driver $net]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {$upper eq "NULL" || ![is_buffer $upper] || [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            continue
        }
        set input [[clock_input $upper] getNet]
        [lindex $loads 0] disconnect
        [lindex $loads 0] connect $input
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $net
        incr bypassed
    }
}
estimate_parasitics -placement
puts "$bypassed single-fanout clock buffers taken out"

# root buffer at each clock pin
# The port's own driver would otherwise drive the wire to the tree's top buffer, 1.79 ns of slew at ss
# in run base-7.
set core [$block getCoreArea]
foreach clock [all_clocks] {
    set box [[$block findBTerm [get_full_name [get_property $clock sources]]] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($micron)}]
    set root [insert_buffer -net [[source_net $clock] getName] -buffer_cell $cts_root_buffer \
        -location [list $x $y] -buffer_name [get_name $clock]_root -net_name [get_name $clock]_trunk]
    [sta::sta_to_db_inst $root] rename [get_name $clock]_root
    puts [format "%s root at %.1f %.1f, trunk to the top of the tree" [get_name $clock] $x $y]
}

# leaf buffer for registers on a branch net
# The tree builder hangs a register that ends up alone in its cluster on the branch buffer above, a
# level early (26 registers 0.35 ns early at ss in a trial). Dummy loads have no output net and make no
# branch.
set branch_leaves 0
set network {}
foreach clock [all_clocks] {
    lappend network {*}[tree_nets [source_net $clock]]
}
foreach net $network {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {[output_net $inst] ne "NULL"} {
                incr buffers
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock] \
                && ![get_property [get_cells [$inst getName]] is_clock_gate]} {
            lappend registers $iterm
        }
    }
    if {$buffers == 0 || [llength $registers] == 0} {
        continue
    }
    set x 0
    set y 0
    set pins {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        lappend pins [get_pins [pin_name $iterm]]
    }
    set count [llength $registers]
    insert_buffer -load_pins $pins -net [get_nets -of_objects [lindex $pins 0]] -buffer_cell $cts_leaf_buffer \
        -location [list [expr {$x / $count / double($micron)}] [expr {$y / $count / double($micron)}]] \
        -buffer_name clkbuf_branch_leaf -net_name clknet_branch_leaf
    incr branch_leaves
}
puts "$branch_leaves leaf buffers for registers on branch nets"

# last branch level split by load
# The tree builder's last level of branch buffers drives every leaf cluster in its square, 1 to 20 of them
# (2 to 230 fF), so in a trial those buffers took 0.16 to 0.49 ns at ss with up to 0.36 ns of slew, and
# the leaves behind the heavy ones came 0.4 ns after the others. A branch buffer that drives more than
# cts_branch_load gets copies, each fed like it and placed at the centre of its share of the leaves, which
# are split by position along the longer side of their box. A branch fed by a clock gate keeps its load,
# since the gate is a small cell.
proc split_by_position {insts parts} {
    if {$parts <= 1 || [llength $insts] <= 1} {
        return [list $insts]
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set first [expr {$parts / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $parts))}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_by_position [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc centre {insts} {
    global micron
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set count [llength $insts]
    return [list [expr {$x / $count / double($micron)}] [expr {$y / $count / double($micron)}]]
}

set scene [sta::find_scene slow]
set copies {}
foreach net $network {
    set branch [driver $net]
    if {$branch eq "NULL" || ![is_buffer $branch] || ![is_buffer [driver [[clock_input $branch] getNet]]]} {
        continue
    }
    # every load a leaf buffer or a dummy load (a cell without an output net)
    set leaves {}
    set others 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [output_net $inst] eq "NULL"} {
            continue
        }
        if {[is_buffer $inst] && [llength [tree_nets [output_net $inst]]] == 1} {
            lappend leaves $inst
        } else {
            incr others
        }
    }
    set load [[sta::find_net [$net getName]] capacitance $scene max]
    if {$others > 0 || [llength $leaves] < 2 || $load <= $cts_branch_load * 1e-12} {
        continue
    }
    set groups [split_by_position $leaves [expr {int(ceil($load / ($cts_branch_load * 1e-12)))}]]
    $branch setLocation {*}[lmap value [centre [lindex $groups 0]] {expr {round($value * $micron)}}]
    foreach group [lrange $groups 1 end] {
        set pins {}
        foreach leaf $group {
            lappend pins [get_pins [pin_name [clock_input $leaf]]]
        }
        set copy [insert_buffer -load_pins $pins -net [get_nets -of_objects [lindex $pins 0]] \
            -buffer_cell [[$branch getMaster] getName] -location [centre $group] \
            -buffer_name clkbuf_branch_copy -net_name clknet_branch_copy]
        lappend copies [sta::sta_to_db_inst $copy] [[clock_input $branch] getNet]
    }
}

# Each copy was inserted after its branch buffer and now takes that buffer's input.
foreach {copy upper} $copies {
    set input [clock_input $copy]
    $input disconnect
    $input connect $upper
}
estimate_parasitics -placement
puts "[expr {[llength $copies] / 2}] copies of last-level branch buffers"

# SRAM clock pins on leaves of their own
# A buffer beside each macro's clock pin hangs on the branch net that feeds the leaf of most of its capture
# flops, so the macro is clocked at the same level as the flops. Hung on that leaf net itself, the pin
# was as far from the leaf buffer as the flops were from the macro, up to 330 um, and u_trb.u_surv2 was
# clocked 0.666 ns after its flops on the final layout of run base-7.
set macro_branches {}
foreach {inst capture} $sram_capture {
    set count [dict create]
    foreach pin $capture {
        dict incr count [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]]
    set branch [[clock_input [driver $leaf]] getNet]
    [$inst findITerm $macro_clock_pin] connect $branch
    lappend macro_branches $inst $capture $branch
}
estimate_parasitics -placement
foreach {inst capture branch} $macro_branches {
    set clock_pin [$inst findITerm $macro_clock_pin]
    lassign [$clock_pin getAvgXY] - x y
    set buffer [insert_buffer -load_pins [get_pins [pin_name $clock_pin]] -buffer_cell $cts_macro_buffer \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
    [sta::sta_to_db_inst $buffer] rename [$inst getName]_clock
    set macro_latency [latency [pin_name $clock_pin]]
    set flop_latency [mean_latency $capture]
    puts [format "%s/%s beside its own buffer on %s: %.3f ns, capture flops %.3f ns at %s" [$inst getName] \
        $macro_clock_pin [$branch getName] $macro_latency $flop_latency $cts_balance_corner]
}

# Clock gates balanced against the free branches
# Each gated branch (gate and subtree) takes a fixed time from the gate's clock pin to its registers, so
# the gate's clock should arrive at the free registers' mean less that time. A gate that is later than
# that gets a feed buffer of its own beside a buffer higher up its path, fed like that buffer, at the
# lowest level that is early enough. Hanging the gate on the higher net itself would load it with a long
# wire and delay every other gate below it. Each feed still loads its net a little and delays the gates
# below it, so feeds are added in rounds until no gate is late. Every gate is then padded with small
# clock buffers beside it to within half a buffer of its target.
proc gate_target {gate registers free_latency} {
    set pin [pin_name [clock_input $gate]]
    set clock_latency [latency $pin]
    set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]] 0]
    return [expr {[dict get $free_latency $clock] - ([mean_latency $registers] - $clock_latency)}]
}

set gate_registers {}
foreach gate $clock_gates {
    set inst [sta::sta_to_db_inst $gate]
    lappend gate_registers $inst [registers_below [output_net $inst]]
}
set free_registers {}
foreach clock [all_clocks] {
    dict set free_registers [get_name $clock] [registers_below [source_net $clock]]
}

# Each feed drives a wire from high up the tree to its gate, or to a cluster of gates' pads, and takes the
# smallest cell of cts_feed_sizes whose load limit its load is within. In run base-14 every feed was a
# clkbuf_4, and on its global route one drove 53 pads over 0.367 pF with 1.66 ns of slew at ss and 1.62 ns
# of delay. A strong feed loads the net above it with a larger input, so the small cell stays where it
# serves. Rebuilt from base-14's placement with the weighted wire model (flow/settings/layers.tcl), the
# tree with every feed a clkbuf_16 and repeaters on the long feed wires had its free registers 0.19 ns
# later at ff and 1.384 ns of skew at ss (base-14: 1.202 ns); with feeds sized by load, 0.866 ns.
proc size_feeds {} {
    global cts_feed_sizes
    set scene [sta::find_scene slow]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_gate_feed* [$inst getName]]} {
            continue
        }
        set load [expr {[[sta::find_net [[output_net $inst] getName]] capacitance $scene max] * 1e12}]
        set cell ""
        foreach {limit name} $cts_feed_sizes {
            set cell $name
            if {$load <= $limit} {
                break
            }
        }
        if {[[$inst getMaster] getName] ne $cell} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            incr resized
        }
    }
    if {$resized > 0} {
        estimate_parasitics -placement
    }
    return $resized
}

# feeds, then the parasitics of the nets that they changed
# A gate whose feed already hangs at the highest level that a feed may take can be made no earlier. It is
# left there and listed, and the clock report judges the skew that it leaves.
set feed_rounds 0
set topmost [dict create]
while {1} {
    set free_latency [dict map {clock registers} $free_registers {mean_latency $registers}]
    set moves {}
    foreach {inst registers} $gate_registers {
        if {[dict exists $topmost [$inst getName]]} {
            continue
        }
        set target [gate_target $inst $registers $free_latency]
        set clock_pin [clock_input $inst]
        if {[latency [pin_name $clock_pin]] <= $target + $cts_balance_tolerance} {
            continue
        }
        set upper [driver [$clock_pin getNet]]
        while {[is_buffer $upper]} {
            set above [driver [[clock_input $upper] getNet]]
            if {![is_buffer $above] || ![is_buffer [driver [[clock_input $above] getNet]]]} {
                break
            }
            set upper $above
            if {[latency [pin_name [output_iterm $upper]]] <= $target} {
                break
            }
        }

        # A gate fed in an earlier round moves its own feed up.
        set feed [driver [$clock_pin getNet]]
        set fed [expr {[llength [[$clock_pin getNet] getITerms]] == 2 && [string match clkbuf_gate_feed* [$feed getName]]}]
        if {$fed && $upper eq $feed} {
            dict set topmost [$inst getName] [list [latency [pin_name $clock_pin]] $target]
            continue
        }
        if {!$fed} {
            set feed [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins [pin_name $clock_pin]] \
                -buffer_cell $cts_feed_buffer -buffer_name clkbuf_gate_feed -net_name clknet_gate_feed]]
        }
        $feed setLocation {*}[$upper getLocation]
        lappend moves $feed [[clock_input $upper] getNet]
    }
    if {[llength $moves] == 0} {
        break
    }
    if {[incr feed_rounds] > $cts_max_feed_rounds} {
        error "clock gates still late after $cts_max_feed_rounds rounds of feeds"
    }
    foreach {feed upper} $moves {
        set input [clock_input $feed]
        $input disconnect
        $input connect $upper
    }
    estimate_parasitics -placement
    set resized [size_feeds]
    puts "gate feeds round $feed_rounds: [expr {[llength $moves] / 2}] gates fed from higher up, $resized feeds resized"
}
dict for {name figures} $topmost {
    lassign $figures clock_latency target
    puts [format "%s fed from the highest level: clock pin at %.3f ns, target %.3f ns" $name $clock_latency $target]
}

# pads, the earliest gate first so that the first pad measures the pad delay
set free_latency [dict map {clock registers} $free_registers {mean_latency $registers}]
set early {}
foreach {inst registers} $gate_registers {
    set target [gate_target $inst $registers $free_latency]
    lappend early [list $inst $target [expr {$target - [latency [pin_name [clock_input $inst]]]}]]
}
set pad_delay 0.0
set pads 0
foreach item [lsort -real -decreasing -index 2 $early] {
    lassign $item inst target
    set pin [pin_name [clock_input $inst]]
    lassign [$inst getLocation] x y
    set gate_pads 0
    while {[set gap [expr {$target - [latency $pin]}]] > $pad_delay / 2 && ($pad_delay > 0 || $gap > 0)} {
        if {[incr gate_pads] > $cts_max_pads} {
            error "[$inst getName] needs more than $cts_max_pads pads"
        }
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cts_pad_buffer \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name clkbuf_gate_pad -net_name clknet_gate_pad
        set pad_delay [expr {$gap - ($target - [latency $pin])}]
        incr pads
    }
}
puts [format "%d pads of %.3f ns on the clock gates; free registers at %s at %s" $pads $pad_delay \
    [dict map {clock value} $free_latency {format %.3f $value}] $cts_balance_corner]

# Port budgets now count from the mean arrival of the tree at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing_stage 8_cts_tree

# slew and load after legalization moved cells, then setup repair to its own end (flow/settings/repair.tcl)
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold is repaired with scan_en free, so the shift paths from each flop to the next one's scan input get
# their buffers too. Hold checks do not depend on the period, so the functional clocks serve for shift.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
check_stage
save_stage 8_cts
report_timing_stage 8_cts
set clock_report_stage 8_cts
set clock_report_warn_only 1
source scripts/clock_report.tcl
