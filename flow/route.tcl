# Detailed routing on met1 to met4, with antenna repair on the routed wires.

source flow/common.tcl
set ::clock_tree_built 1
open_stage 9_groute
dont_use_cells

# The routing layers come from set_routing_layers when the stage opens.
set route_options [list -verbose 1]
detailed_route {*}$route_options -output_drc $reports/10_route.drc.rpt

# Each round inserts diodes where the routed wires still break a ratio, then routes the changed nets again.
set round 1
while {[check_antennas -report_file $reports/10_route.antenna.rpt] > 0 && $round <= $route_antenna_rounds} {
    puts "antenna round $round"
    if {![repair_antennas $diode_cell]} {
        break
    }
    detailed_route {*}$route_options -output_drc $reports/10_route.drc.rpt
    incr round
}

global_connect
save_stage 10_route
