# Stream-out of the final layout with KLayout.  tclsh flow/gds.tcl

source flow/settings.tcl
set final build/flow/final
# KLayout reads LEF paths relative to the DEF's folder, so every path is made absolute; with the SRAMs'
# LEF copies given relative, the stream of run base-7 warned "Macro not found in LEF file" for both.
set lefs {}
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    lappend lefs [file normalize $lef]
}
set failed [catch {exec klayout -zz -r flow/stream.py -rd design=$design -rd in_def=$final/$design.def \
    -rd lyt=$platform/sky130hd.lyt -rd lefs=[join $lefs] \
    -rd gds=[join [concat $cell_gds $macro_gds]] -rd out=$final/$design.gds 2>@1} output]
puts $output
if {$failed} {
    error "the stream-out failed"
}
# A macro that the reader could not find in the LEF files is only a warning there.
if {[regexp -line {^.*Macro not found in LEF.*$} $output warning]} {
    file delete $final/$design.gds
    error "the stream-out lost a macro: $warning"
}
