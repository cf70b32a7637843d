# Scan flops: every flip-flop becomes its scan twin, with its scan enable on scan_en.

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan twin of each flop, by function: the same reset, set, enable and outputs.
set twins {
    dfrtp sdfrtp dfrtn sdfrtn dfrbp sdfrbp dfstp sdfstp dfsbp sdfsbp
    dfxtp sdfxtp dfxbp sdfxbp dfbbn sdfbbn dfbbp sdfbbp edfxtp sedfxtp edfxbp sedfxbp
}

# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name.
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master -> function drive]} {
        continue
    }
    if {![dict exists $twins $function]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $function]_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $function]_1]
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
}
puts "$replaced flops replaced by scan flops"

# Every flop must have a twin, since a flop left out would break its chain.
foreach inst [$block getInsts] {
    if {[regexp {__[e]?df} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

save_stage 2_scan
