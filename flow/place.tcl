# Port buffers, electrical repair and detailed placement.

source flow/common.tcl
open_stage 6_stitch
dont_use_cells
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
repair_design

# A tie cell abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_stage
save_stage 7_place
report_timing_stage 7_place
