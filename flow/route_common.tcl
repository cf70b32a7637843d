# Shared by the detailed routing stages (route, eco).

# Routing iterations: the base is routed with a cap so that it reaches GDS (see flow/route.tcl). The
# value is the number of the last iteration (-droute_end_iter), so 1 runs iterations 0 and 1 (run base-7).
set route_end_iteration 1

# Detailed routing that returns the number of violations that the router reports after its last
# iteration (DRT-0199). Its DRC report is not the count: in run base-7 it held 21,132 entries where the
# router counted 305,594. A run whose log has no count is an error, never zero.
proc detailed_route_counted {args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {[llength $counts] == 0} {
        error "the detailed router reported no violation count"
    }
    return [lindex $counts end]
}
