# Clock skew and insertion delay at the registers, by clock and corner, held to the clock budgets.
#   openroad -exit -no_init scripts/clock_report.tcl     (CLOCK_ODB overrides build/flow/final/demod.odb)
# The clock stage sources it with clock_report_stage set and its own session loaded. A budget miss, or a
# clock or SRAM that cannot be measured, stops the script after the report is written. Sourced by the
# clock stage with clock_report_warn_only set, a budget miss (never an unmeasured clock or SRAM) is
# printed as a warning and the flow goes on, so that a missed budget still leaves a routed layout for
# the other checks; the check on the final layout (make clock_report) judges the same budgets and fails.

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
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set register_latency [$pin instance] $corners
    }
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

set misses {}
set unmeasured {}
proc budget_check {what value limit} {
    global misses
    if {$value > $limit} {
        lappend misses [format "%s %.3f ns against %.3f ns" $what $value $limit]
    }
}

# every register, by clock and corner
clock_line [format "%-6s %-5s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]
foreach clock [dict keys $clock_budget] {
    if {![dict exists $latencies $clock]} {
        lappend misses "clock $clock reaches no register through a propagated tree"
        lappend unmeasured $clock
        continue
    }
    set pins [dict get $latencies $clock]
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} $pins {
            lappend values [dict get $corners $corner]
        }
        lassign [clock_figures $values] low mean high
        set skew [expr {($high - $low) * 1e9}]
        clock_line [format "%-6s %-5s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] \
            [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] $skew]
        budget_check "$clock skew at $corner" $skew [dict get $clock_budget $clock $corner skew]
        budget_check "$clock insertion at $corner" [expr {$high * 1e9}] [dict get $clock_budget $clock $corner insertion]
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

# Each SRAM against the flops that take its read data and the registers that drive its inputs. A
# positive lag means the macro is clocked after them.
clock_line ""
clock_line [format "%-26s %-5s %9s %9s %9s %9s %9s" macro corner macro_ns capture_ns lag_ns inputs_ns lag_ns]
foreach inst [$clock_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [lindex [get_pins [$inst getName]/$macro_clock_pin] 0]
    set capture {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/dout0*] -endpoints_only -flat] {
        lappend capture [$pin instance]
    }
    set port_pins {}
    foreach pin [get_pins [$inst getName]/*] {
        if {[regexp {/(din0|addr0|wmask0|csb0|web0)} [get_full_name $pin]]} {
            lappend port_pins $pin
        }
    }
    set inputs {}
    foreach pin [get_fanin -to $port_pins -startpoints_only -flat] {
        if {[$pin instance] ne "NULL" && [dict exists $register_latency [$pin instance]]} {
            lappend inputs [$pin instance]
        }
    }
    foreach corner {slow fast} {
        set macro_time [clock_latency $macro_pin clk $corner]
        set capture_times {}
        foreach flop [lsort -unique $capture] {
            if {[dict exists $register_latency $flop]} {
                lappend capture_times [dict get $register_latency $flop $corner]
            }
        }
        set input_times {}
        foreach flop [lsort -unique $inputs] {
            lappend input_times [dict get $register_latency $flop $corner]
        }
        if {$macro_time eq "" || ![llength $capture_times] || ![llength $input_times]} {
            clock_line [format "%-26s %-5s no clock latency at the macro, its capture flops or its input registers" \
                [$inst getName] $corner]
            lappend misses "[$inst getName] at $corner not measured"
            lappend unmeasured [$inst getName]
            continue
        }
        lassign [clock_figures $capture_times] - capture_mean
        lassign [clock_figures $input_times] inputs_first
        set capture_lag [expr {($macro_time - $capture_mean) * 1e9}]
        set inputs_lag [expr {($macro_time - $inputs_first) * 1e9}]
        clock_line [format "%-26s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f" [$inst getName] $corner [expr {$macro_time * 1e9}] \
            [expr {$capture_mean * 1e9}] $capture_lag [expr {$inputs_first * 1e9}] $inputs_lag]
        budget_check "[$inst getName] lag behind its capture flops at $corner" $capture_lag [dict get $sram_lag_budget $corner]
        budget_check "[$inst getName] lag behind its earliest input register at $corner" $inputs_lag \
            [dict get $sram_lag_budget $corner]
    }
}

clock_line ""
if {[llength $misses]} {
    foreach miss $misses {
        clock_line "budget miss: $miss"
    }
} else {
    clock_line "every clock within its budget"
}
close $clock_report
set warn_only [expr {[info exists clock_report_warn_only] && $clock_report_warn_only && [llength $unmeasured] == 0}]
if {[llength $misses] && $warn_only} {
    puts "WARNING: [llength $misses] clock budget misses at $clock_report_stage, first: [lindex $misses 0]"
} elseif {[llength $misses]} {
    error "[llength $misses] clock budget misses, first: [lindex $misses 0]"
}
