# Shared by the OpenROAD stage scripts.

source flow/settings.tcl
set out build/flow
set reports $out/reports
file mkdir $reports

proc read_timing_libraries {} {
    global slow_lib fast_lib macro_libs
    define_corners slow fast
    set ::flow_corners {slow fast}
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $macro_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

# A constraint that names nothing only warns in OpenSTA, so every warning while reading the SDC stops the stage.
# The wire models of each defined corner (::flow_corners) come from flow/settings/layers.tcl: signal nets
# take the layers' figures weighted by their shares of routed wire, clock nets those of their layer.
proc read_constraints {} {
    global signal_wire_share clock_wire_layer layer_rc
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING.*$} $messages warning]} {
        error "constraints/func.sdc: $warning"
    }
    foreach corner $::flow_corners {
        foreach {layer figures} $layer_rc($corner) {
            lassign $figures resistance capacitance
            if {$capacitance eq ""} {
                set_layer_rc -via $layer -resistance $resistance -corner $corner
            } else {
                set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner $corner
            }
        }
        set resistance 0.0
        set capacitance 0.0
        foreach {layer share} $signal_wire_share {
            lassign [dict get $layer_rc($corner) $layer] layer_resistance layer_capacitance
            set resistance [expr {$resistance + $share * $layer_resistance}]
            set capacitance [expr {$capacitance + $share * $layer_capacitance}]
        }
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance -corner $corner
        set_wire_rc -clock -layer $clock_wire_layer -corner $corner
    }
}

proc set_layers {} {
    global min_layer max_layer clock_min_layer
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
}

# A stage starts from the database that the one before it saved.
proc open_stage {name} {
    global out
    read_timing_libraries
    read_db $out/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
}

proc dont_use_cells {} {
    global dont_use
    foreach pattern $dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Worst and total negative slack by clock, setup at the slow corner and hold at the fast one unless other
# corner and side pairs are given, and the worst paths.
proc report_timing_stage {name {checks {slow max fast min}}} {
    global reports
    set summary [open $reports/$name.slack.txt w]
    foreach {corner side} $checks {
        foreach clock {clk hclk} {
            set paths [find_timing_paths -path_delay $side -corner $corner -path_group $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            set worst [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
            set slack [expr {$worst eq "" ? "none" : [format %.3f [get_property $worst slack]]}]
            puts $summary [format "%-4s %-3s %-4s wns %8s tns %10.3f failing %d" $corner $side $clock $slack $total [llength $paths]]
        }
    }
    close $summary
    set file [open $reports/$name.slack.txt]
    puts -nonewline [read $file]
    close $file
    foreach {corner side} $checks {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 > $reports/$name.$kind.rpt
    }
    foreach clock {clk hclk} {
        report_checks -path_delay max -corner [lindex $checks 0] -path_group $clock -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 > $reports/$name.setup.$clock.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
}

# The stage fails on an unconstrained endpoint, an illegal macro or an unconnected supply. Scan inputs
# are unconnected until the chains are stitched, so the check starts with that stage. Unclocked pins are
# left to the endpoint check, since the tied-off clocks of the SRAMs' second ports are unclocked by design.
proc check_stage {{legal 1}} {
    global power_net ground_net
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -loops
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "timing setup is not clean: [lindex [split $messages \n] 0]"
    }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] is not fixed"
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            error "macro [$inst getName] is turned by 90 degrees"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] is outside the core"
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                error "macro [$inst getName] overlaps another macro"
            }
        }
        lappend boxes $box
    }

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
    # Before detailed placement the cells sit off the rows, so only the grid itself is checked.
    set scope [expr {$legal ? {} : {-floorplanning}}]
    foreach net [list $power_net $ground_net] {
        if {[check_power_grid -net $net {*}$scope] != 1} {
            error "the grid of $net is not connected"
        }
    }
}
