# Detailed routing on met1 to met4. The stage saves the router's converged result; the antenna rounds on
# the routed wires run in the ECO stage together with the timing repair, so that each costs one
# incremental route instead of a full one (flow/eco.tcl).

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
open_stage 9_groute
dont_use_cells

# The routing layers come from set_routing_layers when the stage opens. The router also writes its
# violations every route_drc_report_step iterations (10_route.drc.rpt-N.rpt), to show where the last
# ones lie.
set route_violations [detailed_route_counted -verbose 1 -output_drc $reports/10_route.drc.rpt \
    -drc_report_iter_step $route_drc_report_step]
if {$route_violations > 0} {
    write_db $out/10_route.failed.odb
    error "detailed routing left $route_violations violations, see $reports/10_route.drc.rpt and $out/10_route.failed.odb"
}
check_antennas -report_file $reports/10_route.antenna.rpt

global_connect
save_stage 10_route
