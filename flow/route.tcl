# Detailed routing on met1 to met4, with antenna repair on the routed wires.

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
open_stage 9_groute
dont_use_cells

# The routing layers come from set_routing_layers when the stage opens.
set route_violations [detailed_route_counted -verbose 1 -output_drc $reports/10_route.drc.rpt]
if {$route_violations > 0} {
    write_db $out/10_route.failed.odb
    error "detailed routing left $route_violations violations, see $reports/10_route.drc.rpt and $out/10_route.failed.odb"
}

# Each round inserts diodes where the routed wires still break a ratio, then routes the changed nets again.
set round 1
while {[check_antennas -report_file $reports/10_route.antenna.rpt] > 0 && $round <= $route_antenna_rounds} {
    puts "antenna round $round"
    if {![repair_antennas $diode_cell]} {
        break
    }
    set route_violations [detailed_route_counted -verbose 1 -output_drc $reports/10_route.drc.rpt]
    if {$route_violations > 0} {
        error "detailed routing after antenna round $round left $route_violations violations"
    }
    incr round
}

global_connect
save_stage 10_route
