# Run-time copies of the SRAM views for the flow and for sign-off.
#   tclsh flow/views.tcl OUTPUT_FOLDER

set output [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {

    # Liberty with the 0.04 ns slew limit on addr0, wmask0 and addr1 raised to the views' default of 0.5 ns,
    # which the design's limit (constraints/func.sdc) does not reach
    set name ${macro}_TT_1p8V_25C.lib
    set in [open $kit/lib/$name]
    set text [read $in]
    close $in
    set count [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;\s*)$} $text {\10.5\2} text]
    if {$count == 0} {
        error "$name: no 0.04 ns max_transition found"
    }
    set out [open $output/$name w]
    puts -nonewline $out $text
    close $out

    # LEF with a gate area on every input pin, so that the router protects them from antennas
    set in [open $kit/lef/$macro.lef]
    set text [read $in]
    close $in
    set count [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    if {$count == 0} {
        error "$macro.lef: no input pin found"
    }
    set out [open $output/$macro.lef w]
    puts -nonewline $out $text
    close $out
    puts "$macro: $count input pins"
}
