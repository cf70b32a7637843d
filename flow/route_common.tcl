# Shared by the detailed routing stages (route, eco).

# Detailed routing that prints the router's violation count after each of its iterations (DRT-0199) and
# returns the last one. Its DRC report is not the count: in run base-7 it held 21,132 entries where the
# router counted 305,594. A run whose log has no count is an error, never zero.
proc detailed_route_counted {args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set counts {}
    foreach {- count} [regexp -all -inline {Number of violations = (\d+)} $log] {
        lappend counts $count
    }
    if {[llength $counts] == 0} {
        error "the detailed router reported no violation count"
    }
    puts "detailed routing: violations after each iteration: $counts"
    return [lindex $counts end]
}

# Antenna repair that moves no cell but the new diodes, at global routing and on routed wires. Every
# placed cell is locked while repair_antennas legalizes its diodes, so that only the repaired nets are
# routed again. In run base-12, where the repair legalized all cells, the round on the routed wires after
# 875 diodes began with 11,751 router violations and took 63 minutes to converge again. The arguments
# after the diode cell go to repair_antennas, and the proc returns what it returns.
proc repair_antennas_in_place {diode_cell args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # A diode may go on a net that is kept from repair, such as a synchronizer's first stage (run base-14
    # stopped on ODB-0373 at u_regs.u_req_sync.stage1); it adds no stage between the flops.
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    set inserted [repair_antennas $diode_cell {*}$args]
    foreach net $kept {
        $net setDoNotTouch 1
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $inserted
}

# Rounds of diodes and routing until check_antennas finds no net over a ratio or max_rounds have run.
# Each route must converge. The nets that are left stand in the report for sign-off to judge.
proc antenna_rounds {diode_cell max_rounds report drc_report} {
    set round 1
    while {[check_antennas -report_file $report] > 0 && $round <= $max_rounds} {
        puts "antenna round $round"
        if {![repair_antennas_in_place $diode_cell]} {
            puts "antenna round $round: repair_antennas inserted nothing"
            break
        }
        set violations [detailed_route_counted -verbose 1 -output_drc $drc_report]
        if {$violations > 0} {
            error "detailed routing after antenna round $round left $violations violations, see $drc_report"
        }
        incr round
    }
}
