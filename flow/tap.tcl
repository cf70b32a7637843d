# Tap cells: one every tap_distance along each row, within the kit's 15 um rule for both wells.

source flow/common.tcl
open_stage 2_scan

tapcell -distance $tap_distance -tapcell_master $tap_cell

save_stage 3_tap
