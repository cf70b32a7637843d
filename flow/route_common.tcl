# Shared by the detailed routing stages (route, eco).

# Routing iterations: the base is routed with a cap so that it reaches GDS (see flow/route.tcl). The
# value is the number of the last iteration (-droute_end_iter), so 1 runs iterations 0 and 1 (run base-7).
set route_end_iteration 1

# Number of violations in a detailed router's DRC report: one "violation type:" line each. A missing
# report, or one with text but no such line, is an error, never zero.
proc route_violation_count {report} {
    if {![file exists $report]} {
        error "no DRC report from the detailed router: $report"
    }
    set file [open $report]
    set count 0
    set other 0
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        } elseif {[string trim $line] ne ""} {
            incr other
        }
    }
    close $file
    if {$count == 0 && $other > 0} {
        error "no violation lines recognized in the detailed router's DRC report $report"
    }
    return $count
}
