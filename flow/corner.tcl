# Extraction and the timing view at one corner, in a session of its own so that no other corner's
# libraries leak into the view: with several corners loaded, the fast view gets the slow corner's
# clock-to-output and hides hold misses at the top.  CORNER=slow|typical|fast openroad -exit -no_init flow/corner.tcl

source flow/common.tcl
set corner $::env(CORNER)
set libs(slow) $slow_lib
set libs(typical) $typical_lib
set libs(fast) $fast_lib
if {![info exists libs($corner)]} {
    error "corner.tcl: CORNER is slow, typical or fast, not $corner"
}
set name $corner_name($corner)
set final $out/final

# The view's arcs start at the block's pins, so it is written from the functional constraints less their
# set_driving_cell, which write_timing_model would count into every arc from an input, the clocks' too.
# The chip's own drivers are timed by the chip. The copy is build/flow/final/demod_view.sdc.
set view_sdc $final/${design}_view.sdc
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    error "corner.tcl: constraints/func.sdc has [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines, not 1"
}
set copy [open $view_sdc w]
puts $copy "# written by flow/corner.tcl from constraints/func.sdc without its set_driving_cell line"
puts -nonewline $copy [join $kept \n]
close $copy

define_corners $corner
read_liberty -corner $corner $libs($corner)
foreach lib $macro_libs {
    read_liberty -corner $corner $lib
}
read_db $final/$design.odb
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $view_sdc
if {[regexp -line {^\[WARNING.*$} [utl::teeStringEnd] warning]} {
    error "$view_sdc: $warning"
}
define_process_corner -ext_model_index 0 $rcx_rules($corner)
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $final/${design}_$name.spef
read_spef $final/${design}_$name.spef

report_timing_stage final_$corner [list $corner max $corner min]

write_timing_model -library_name ${design}_$name -cell_name $design $final/${design}_$name.lib
