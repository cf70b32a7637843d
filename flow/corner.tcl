# Extraction and the timing view at one corner, in a session of its own so that no other corner's
# libraries leak into the view.  CORNER=slow|fast openroad -exit -no_init flow/corner.tcl

source flow/common.tcl
set corner $::env(CORNER)
set lib_name [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
set name $corner_name($corner)
set final $out/final

define_corners $corner
read_liberty -corner $corner $lib_name
foreach lib $macro_libs {
    read_liberty -corner $corner $lib
}
read_db $final/$design.odb
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 $rcx_rules($corner)
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $final/${design}_$name.spef
read_spef $final/${design}_$name.spef

report_timing_stage final_$corner [list $corner max $corner min]

write_timing_model -library_name ${design}_$name -cell_name $design $final/${design}_$name.lib
