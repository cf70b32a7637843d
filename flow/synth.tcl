# Synthesis: yosys -c flow/synth.tcl, from the project's root.

yosys -import
source flow/settings.tcl
package require json

set out build/flow/synth
file mkdir $out

set handle [open design.json]
set files [dict get [json::json2dict [read $handle]] files]
close $handle

# cells and macros as black boxes, then the RTL with its hierarchy
read_liberty -lib $slow_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}
read_slang --ignore-assertions --keep-hierarchy --top $design {*}$files
hierarchy -check -top $design

# Register arrays become flops here, before any memory pass can merge or widen their words, so that
# every flop is named after its element and bit (u_trl.c_one[15][11]) as sign-off's RTL reader names it.
yosys proc
memory_collect
memory_map

# coarse: every multiplier becomes a Booth multiplier, so that all netlists share one architecture
synth -top $design -booth -run :fine

# fine: adders to Han-Carlson prefix trees, with no memory left
opt -fast -full
select -assert-none {t:$mem_v2} {t:$mem}
opt -full
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast

# Registers are named after the nets they drive, so that equivalence can pair them.
splitnets
yosys rename -wire {t:$_*DFF*_} {t:$_DLATCH*_}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -fast

# Gates by ABC's default script at the slow corner. That script ignores a delay target (-D gave the same
# netlist from 3 to 9 ns) and turns prefix adders back into ripple chains, so the RTL keeps its wide adds
# in carry-save form or behind registers. A script of map -D 5000 closed the same paths with 1.4 times
# the cells (run base-3).
abc -liberty $slow_lib {*}$dont_use_args
opt_clean -purge
setundef -zero
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]

# cells and standard-cell area by unit, before the hierarchy goes
tee -q -o $out/stat.json stat -json -liberty $slow_lib

# flat netlist
flatten
opt_clean -purge
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert
tee -q -o $out/flat_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
