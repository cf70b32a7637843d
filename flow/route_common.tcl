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
