# Global placement, timing driven, with the macros and pins fixed.

source flow/common.tcl
open_stage 4_pdn
dont_use_cells

global_placement -timing_driven -density $place_density

save_stage 5_gplace
estimate_parasitics -placement
report_timing_stage 5_gplace
