# The SRAM check derate of one mode's SDC: every setup and hold check at an SRAM input pin must be at
# least 10% of its size stricter with the SDC's derates than with none. It stands in for sign-off's sdc
# items derate/func and derate/shift, which judge a factor below one on a check as an easing whatever the
# check's sign, while the SRAMs' hold times are negative (signoff/pending).
#
# Environment: DERATE_SDC (the mode's SDC), DERATE_NETLIST (the synthesized netlist), DERATE_VIEWS (the
# folder of the SRAM views). Prints one line for each macro and check kind and ends with "derate check
# passed"; any miss, an unread report line or a macro with no timed pin of a kind exits 1.

set sdc $env(DERATE_SDC)
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $env(DERATE_VIEWS)/*.lib]] {
    read_liberty $lib
}
read_verilog $env(DERATE_NETLIST)
link_design demod
read_sdc $sdc

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} {
    puts "FAIL no SRAM instance in $env(DERATE_NETLIST)"
    exit 1
}

# The check's own margin ("library setup time" or "library hold time") of the worst path to a pin, or
# {} when no path ends there (a tied pin). The report subtracts a setup time from the required time, so
# its sign is turned: for both kinds a larger margin is a stricter check.
proc margin {pin kind} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $delay -fields {} -digits 5
    set text [sta::redirect_string_end]
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time\\s*\$" $text -> value]} {
        puts "FAIL unread report for $kind at [get_full_name $pin]:\n$text"
        exit 1
    }
    return [expr {$kind eq "setup" ? -$value : $value}]
}

proc margins {macros} {
    set result {}
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[regexp {/clk[01]$} $name]} {
                continue
            }
            foreach kind {setup hold} {
                set value [margin $pin $kind]
                if {$value ne {}} {
                    dict set result $name $kind $value
                }
            }
        }
    }
    return $result
}

set derated [margins $macros]
unset_timing_derate
set plain [margins $macros]

set failed 0
foreach macro $macros {
    set macro_name [get_full_name $macro]
    foreach kind {setup hold} {
        set count 0
        set misses 0
        set worst {}
        dict for {name checks} $plain {
            if {![string match "$macro_name/*" $name] || ![dict exists $checks $kind]} {
                continue
            }
            set base [dict get $checks $kind]
            if {![dict exists $derated $name $kind]} {
                puts "FAIL $name: $kind check timed without the derates only"
                incr failed
                continue
            }
            set value [dict get $derated $name $kind]
            # stricter means a larger margin for both kinds: later setup, later hold requirement
            set gain [expr {$value - $base}]
            set needed [expr {0.10 * abs($base) - 0.00005}]
            incr count
            if {$worst eq {} || $gain - $needed < [lindex $worst 0]} {
                set worst [list [expr {$gain - $needed}] $name $base $value]
            }
            if {$gain < $needed} {
                puts "FAIL $name: $kind margin $value ns against $base ns without derates, less than 10% stricter"
                incr failed
                incr misses
            }
        }
        if {$count == 0} {
            puts "FAIL $macro_name: no $kind check timed"
            incr failed
            continue
        }
        lassign $worst - name base value
        puts "[expr {$misses ? "FAIL" : "ok  "}] $macro_name [get_property $macro ref_name]: $count $kind checks, least derated\
            $name $value ns against $base ns, $misses misses"
    }
}
if {$failed} {
    puts "derate check FAILED for $sdc: $failed misses"
    exit 1
}
puts "derate check passed for $sdc"
