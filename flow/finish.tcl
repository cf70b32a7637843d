# Fill, the final database and the hand-off views that need no extraction.

source flow/common.tcl
set ::clock_tree_built 1
open_stage 10_eco

filler_placement $fill_cells
global_connect
check_placement
check_stage

set final $out/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/$design.pg.v
write_sdc -no_timestamp $final/$design.sdc
write_abstract_lef -bloat_occupied_layers $final/$design.lef
