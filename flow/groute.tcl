# Global routing, incremental repair on its parasitics, and antenna repair.

source flow/common.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
open_stage 8_cts
dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router may finish with overflow so that its congestion report is complete, and the stage then
# stops on any overflow, since detailed routing does not converge on it. The total is read from the
# router's own usage table.
# Layers are assigned with their resistance in view, which puts long nets on met3 and met4, whose wire
# has a seventh of the resistance of met1's and met2's (flow/settings/layers.tcl). On base-14's tree
# setup on the global route's parasitics read -1.261 ns with it and -2.189 ns without.
file delete $reports/9_groute.congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose -resistance_aware \
    -congestion_report_file $reports/9_groute.congestion.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log - overflow]} {
    error "global routing printed no usage table"
}
if {$overflow > 0} {
    error "global routing left an overflow of $overflow, see $reports/9_groute.congestion.rpt"
}
estimate_parasitics -global_routing
report_timing_stage 9_groute_first

# Timing is not repaired here. On global-route parasitics, repair and legalization held the router in
# incremental updates that had not finished after 25 minutes (run base-4), so the last setup and hold
# misses are left to the ECO stage on the routed database, where the parasitics are extracted.

# Antennas by the technology LEF, with the SRAM inputs counted by the gate area in their LEF copies. The
# placed cells stay where they are and only the diodes are placed (flow/route_common.tcl): in run base-12,
# which legalized every cell around 20,424 diodes and routed 40,749 nets again, setup on global-route
# parasitics fell from -0.146 to -0.997 ns; from the same tree with the cells locked it read -0.086 ns.
# The nets that a repair iteration routes again may not fit without overflow where the first route
# needed its extra iterations. The router then widens the set of nets that it routes again, round after
# round: on the final revision's placement (run final-3, 48.3% usage, 42 extra iterations) its first
# iteration had routed 9 times in 50 minutes and not finished. Such overflow is left to the detailed
# router, whose run must converge; on the base's placement no iteration overflowed.
# On base-15b the repair (11,408 diodes; 2,025 nets routed again, then 1,669, 488, 255 and 172) took setup
# on global-route parasitics from -1.513 to -4.916 ns: the nets that it routed again took detours around
# the congested regions, one buffer's net growing to 1.078 pF. It therefore runs only where
# groute_antenna_repair is set, and the ECO stage's rounds on the routed wires (flow/route_common.tcl) take
# the antennas, where the detailed router joins each diode without a new global route.
if {$groute_antenna_repair} {
    repair_antennas_in_place $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    check_placement -verbose
}
check_antennas -report_file $reports/9_groute.antenna.rpt

estimate_parasitics -global_routing
global_connect
check_stage
save_stage 9_groute
report_timing_stage 9_groute
