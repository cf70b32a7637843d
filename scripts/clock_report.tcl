# Clock skew and insertion delay at the registers, by clock and corner.
#   openroad -exit -no_init scripts/clock_report.tcl     (CLOCK_ODB overrides build/flow/final/demod.odb)
# The clock stage sources it with clock_report_stage set and its own session loaded.

if {![info exists clock_report_stage]} {
    source flow/common.tcl
    set database $out/final/$design.odb
    if {[info exists ::env(CLOCK_ODB)]} {
        set database $::env(CLOCK_ODB)
    }
    set clock_report_stage [string map [list $design final] [file rootname [file tail $database]]]
    read_timing_libraries
    read_db $database
    set ::clock_tree_built 1
    read_constraints
    set_layers

    # extracted parasitics where the finish stage wrote them, else the placement estimate
    set spef_folder [file dirname $database]
    set extracted 1
    foreach corner {slow fast} {
        if {![file exists $spef_folder/${design}_$corner_name($corner).spef]} {
            set extracted 0
        }
    }
    if {$extracted} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_folder/${design}_$corner_name($corner).spef
        }
    } else {
        estimate_parasitics -placement
    }
}

# Latency of each register's active edge, midway between early and late, from the helper that the SDC
# sources for its port budgets. Clock gates and the SRAMs are no sinks there.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_block [ord::get_db_block]
set register_latency [dict create]
dict for {pin corners} [dict get $latencies clk] {
    dict set register_latency [$pin instance] $corners
}

proc clock_figures {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc clock_latency {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [dict get $times $clock $corner]
}

set clock_report [open $reports/$clock_report_stage.clock.txt w]
proc clock_line {text} {
    global clock_report
    puts $text
    puts $clock_report $text
}

# every register, by clock and corner
clock_line [format "%-6s %-5s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]
foreach clock {clk hclk} {
    if {![dict exists $latencies $clock]} {
        error "clock $clock reaches no register through a propagated tree"
    }
    set pins [dict get $latencies $clock]
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} $pins {
            lappend values [dict get $corners $corner]
        }
        lassign [clock_figures $values] low mean high
        clock_line [format "%-6s %-5s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] \
            [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
}

# trellis metric and loop registers, one register-to-register cycle through both ACS units
clock_line ""
clock_line [format "%-26s %-5s %9s %9s %9s %9s" group corner registers min_ns max_ns skew_ns]
foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $latencies clk] {
        if {[string match $trellis_registers [get_full_name [$pin instance]]]} {
            lappend values [dict get $corners $corner]
        }
    }
    if {[llength $values]} {
        lassign [clock_figures $values] low mean high
        clock_line [format "%-26s %-5s %9d %9.3f %9.3f %9.3f" $trellis_registers $corner [llength $values] \
            [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
}

# Each SRAM against the flops that take its read data; a positive lead means the macro is clocked first.
clock_line ""
clock_line [format "%-26s %-5s %9s %9s %9s %9s" macro corner flops macro_ns flops_ns lead_ns]
foreach inst [$clock_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [get_pins [$inst getName]/$macro_clock_pin]
    set macro_pin [lindex $macro_pin 0]
    set flops {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/dout0*] -endpoints_only -flat] {
        lappend flops [$pin instance]
    }
    set flops [lsort -unique $flops]
    foreach corner {slow fast} {
        set macro_time [clock_latency $macro_pin clk $corner]
        set values {}
        foreach flop $flops {
            if {[dict exists $register_latency $flop]} {
                lappend values [dict get $register_latency $flop $corner]
            }
        }
        if {$macro_time eq "" || ![llength $values]} {
            clock_line [format "%-26s %-5s no clock latency at the macro or its flops" [$inst getName] $corner]
            continue
        }
        lassign [clock_figures $values] low mean high
        clock_line [format "%-26s %-5s %9d %9.3f %9.3f %9.3f" [$inst getName] $corner [llength $values] \
            [expr {$macro_time * 1e9}] [expr {$mean * 1e9}] [expr {($mean - $macro_time) * 1e9}]]
    }
}
close $clock_report
