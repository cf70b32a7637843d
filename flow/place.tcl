# Port buffers, electrical repair and detailed placement.

source flow/common.tcl
open_stage 6_stitch
dont_use_cells
estimate_parasitics -placement

# Repair leaves nets under case analysis alone, so scan_en (one load on every flop and clock gate) and
# test_mode are freed while the port buffers and the trees behind them are built, then held again.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A tie cell abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
# cells added since the grid was built take their supplies
global_connect
check_stage
save_stage 7_place
report_timing_stage 7_place
