# Extraction of one stage's routed database at one corner, in a session of its own, as in the corner
# views.  CORNER=slow|fast STAGE=10_route openroad -exit -no_init flow/extract.tcl
# writes build/flow/<STAGE>.<CORNER>.spef

source flow/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set lib_name [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]

define_corners $corner
set ::flow_corners $corner
read_liberty -corner $corner $lib_name
foreach lib $macro_libs {
    read_liberty -corner $corner $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 $rcx_rules($corner)
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $out/$stage.$corner.spef
