# Detailed routing on met1 to met4, with antenna repair on the routed wires.

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
open_stage 9_groute
dont_use_cells

# The routing layers come from set_routing_layers when the stage opens.
# The router's iterations are capped so that the base reaches GDS: in run base-7 (placement density 0.60,
# no layer adjustment at global routing) the first iteration took 39 minutes and left 327,006 violations,
# and the second had only brought them to 312,448 at 80% after 30 minutes. What the cap leaves is counted
# by the router (flow/route_common.tcl) and by sign-off's drc and routing checks. The cap is route_end_iteration
# in flow/route_common.tcl.
set route_options [list -verbose 1 -droute_end_iter $route_end_iteration]
set route_violations [detailed_route_counted {*}$route_options -output_drc $reports/10_route.drc.rpt]
puts "detailed routing: $route_violations violations after iteration $route_end_iteration"

# Each round inserts diodes where the routed wires still break a ratio, then routes the changed nets again.
# With violations left by the cap, a round would route the whole design again, so the rounds are skipped
# and the antenna violations are left to sign-off's antenna check.
set round 1
while {$route_violations == 0 && [check_antennas -report_file $reports/10_route.antenna.rpt] > 0 && $round <= $route_antenna_rounds} {
    puts "antenna round $round"
    if {![repair_antennas $diode_cell]} {
        break
    }
    set route_violations [detailed_route_counted {*}$route_options -output_drc $reports/10_route.drc.rpt]
    incr round
}

global_connect
save_stage 10_route
