# Stream-out of the final layout with KLayout.  tclsh flow/gds.tcl

source flow/settings.tcl
set final build/flow/final
exec klayout -zz -r flow/stream.py -rd design=$design -rd in_def=$final/$design.def \
    -rd lyt=$platform/sky130hd.lyt -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] \
    -rd gds=[join [concat $cell_gds $macro_gds]] -rd out=$final/$design.gds >@ stdout 2>@ stderr
