# Global placement, timing driven, with the macros and pins fixed.

source flow/common.tcl
open_stage 4_pdn
dont_use_cells

# The first stage of each synchronizer drives its second stage with no buffer between them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*.stage1$*} [$inst getName]]} {
        [[$inst findITerm Q] getNet] setDoNotTouch 1
    }
}

# Nets with hundreds of loads are buffered by gain before placement. Left to the timing-driven repair
# inside global placement, they took that repair 100 minutes on this netlist.
repair_design -pre_placement -buffer_gain $buffer_gain

# The timing-driven rounds weight the critical nets by a virtual repair and keep none of its sizing or
# buffering (-keep_resize_below_overflow 0); the real repair runs on the spread placement (flow/place.tcl).
# Kept, that repair sized and buffered for the unspread placement of the early rounds: on run base-15b it
# added 22.3% of area and placed 5.62 m of HPWL, against no area and 5.12 m on the same synthesis and
# density with the repair virtual (base-15d).
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

save_stage 5_gplace
estimate_parasitics -placement
report_timing_stage 5_gplace
