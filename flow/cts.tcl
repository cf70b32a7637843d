# Clock trees, timing repair against the propagated clocks, and legalization.

source flow/common.tcl
open_stage 7_place
dont_use_cells
set block [ord::get_db_block]

# SRAM clocks and their capture flops
# Each macro's clock pin is taken off the net before the tree is built and hung afterwards on the leaf
# net that most of its capture flops share. The read data is valid after the falling edge and is taken
# at the next rising edge, so skew between the macro and those flops comes straight off the half cycle.
# Left on the net, the macros get a tree of their own, balanced only on average against the flops.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $macro_clock_pin]
    set clock_net [$clock_pin getNet]
    set capture {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/dout0*] -endpoints_only -flat] {
        set flop [sta::sta_to_db_inst [$pin instance]]
        foreach iterm [$flop getITerms] {
            if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
                if {[$iterm getNet] ne $clock_net} {
                    error "[$flop getName] takes the read data of [$inst getName] on another clock net"
                }
                lappend capture $flop
                break
            }
        }
    }
    if {[llength $capture] == 0} {
        error "no capture flops found for [$inst getName]"
    }
    puts "[$inst getName]: [llength [lsort -unique $capture]] capture flops on [$clock_net getName]"
    lappend macro_pins $clock_pin [lsort -unique $capture]
    $clock_pin disconnect
}

# trees of clk and hclk on met3 and met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -apply_ndr none

# macro clock pins onto the leaf net that most of their capture flops share
foreach {clock_pin capture} $macro_pins {
    set count [dict create]
    foreach flop $capture {
        foreach iterm [$flop getITerms] {
            if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
                dict incr count [[$iterm getNet] getName]
                break
            }
        }
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    $clock_pin connect [$block findNet $leaf]
    puts "[[$clock_pin getInst] getName]/$macro_clock_pin on $leaf, with [dict get $count $leaf] of [llength $capture] capture flops"
}

# Port budgets now count from the mean arrival of the tree at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing_stage 8_cts_tree

# slew and load after legalization moved cells, then setup repair, capped while the base RTL misses setup
repair_design
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations -skip_last_gasp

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
source scripts/clock_report.tcl
