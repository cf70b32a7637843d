# Scan chains, stitched by location once the flops have places. Chains 0 to 6 hold the clk flops,
# balanced to within one flop, and chain 7 the hclk flops. A synchronizer's first stage is always
# followed in its chain by its second stage, so no chain ends on a first stage and the first stage
# feeds nothing but the second.

source flow/common.tcl
open_stage 5_gplace

set block [ord::get_db_block]

# Global placement's timing repair drops its new buffers where their nets lie, which can be inside a
# hard placement blockage: run base-11 left 13 cells over the keep-out at this point, 8 of them buffers
# up to 185 um inside. Each cell over a hard blockage is moved out across the nearer of the blockage's
# edges that face the core, so that the chains are stitched by places that legalization keeps.
set die [$block getDieArea]
set moved 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set ibox [$inst getBBox]
        lassign [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] x0 y0 x1 y1
        if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
            continue
        }
        # shifts that clear each edge, kept only where the die leaves room on that side
        set shifts {}
        if {$bx0 - ($x1 - $x0) >= [$die xMin]} {
            lappend shifts [list [expr {$bx0 - $x1}] 0]
        }
        if {$bx1 + ($x1 - $x0) <= [$die xMax]} {
            lappend shifts [list [expr {$bx1 - $x0}] 0]
        }
        if {$by0 - ($y1 - $y0) >= [$die yMin]} {
            lappend shifts [list 0 [expr {$by0 - $y1}]]
        }
        if {$by1 + ($y1 - $y0) <= [$die yMax]} {
            lappend shifts [list 0 [expr {$by1 - $y0}]]
        }
        if {$shifts eq {}} {
            error "[$inst getName] lies over a placement blockage that fills the die"
        }
        set best [lindex [lsort -integer -index 2 [lmap shift $shifts {
            lassign $shift dx dy
            list $dx $dy [expr {abs($dx) + abs($dy)}]
        }]] 0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]
        incr moved
    }
}
puts "stitch: $moved cells moved out of hard placement blockages"

# The nets between synchronizer stages are kept from repair, and opened here for their scan links alone.
foreach inst [$block getInsts] {
    if {[string match {*.stage1$*} [$inst getName]]} {
        [[$inst findITerm Q] getNet] setDoNotTouch 0
    }
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind ne "pin"} {
            break
        }
        set inst [$source getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops by clock, each with its place
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y]
}

# second stages of the synchronizers, which follow their first stages
set follower [dict create]
set first_stages {}
set following [dict create]
foreach inst [$block getInsts] {
    if {![string match {*.stage1$*} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    # A buffer that repair put between the stages is taken out, since it would lengthen the window for
    # metastability, and the net is then kept from further repair.
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
        set buffer [[lindex $loads 0] getInst]
        set inner [[$inst findITerm Q] getNet]
        set outer [[$buffer findITerm X] getNet]
        set loads {}
        foreach iterm [$outer getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $buffer
        foreach iterm $loads {
            $iterm connect $inner
        }
        odb::dbNet_destroy $outer
        puts "buffer taken out after [$inst getName]"
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "[$inst getName] does not feed exactly one flop"
    }
    lappend first_stages $inst
    dict set follower [$inst getName] [[lindex $loads 0] getInst]
    dict set following [[[lindex $loads 0] getInst] getName] 1
}

# Serpentine order over bands across the core, so that each link is short.
proc serpentine {entries band} {
    set sorted {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {int($y / $band)}]
        lappend sorted [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Split an order into chains of the given lengths, keeping each synchronizer pair together.
proc split_chains {order lengths} {
    global follower following
    set items {}
    foreach inst $order {
        set name [$inst getName]
        if {[dict exists $following $name]} {
            continue
        }
        if {[dict exists $follower $name]} {
            lappend items [list $inst [dict get $follower $name]]
        } else {
            lappend items [list $inst]
        }
    }
    set chains {}
    set waiting {}
    foreach length $lengths {
        set chain {}
        while {[llength $chain] < $length} {
            set room [expr {$length - [llength $chain]}]
            if {[llength $waiting]} {
                set item [lindex $waiting 0]
                if {[llength $item] <= $room} {
                    set waiting [lrange $waiting 1 end]
                    lappend chain {*}$item
                    continue
                }
            }
            set item [lindex $items 0]
            set items [lrange $items 1 end]
            if {[llength $item] > $room} {
                lappend waiting $item
                continue
            }
            lappend chain {*}$item
        }
        lappend chains $chain
    }
    if {[llength $items] || [llength $waiting]} {
        error "flops left over after the chains"
    }
    return $chains
}

set band [expr {20.0 * [$block getDbUnitsPerMicron]}]
set count [llength $flops(clk)]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend lengths [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
}
set chains [split_chains [serpentine $flops(clk) $band] $lengths]
lappend chains {*}[split_chains [serpentine $flops(hclk) $band] [list [llength $flops(hclk)]]]

# links: scan_in to the first flop, each flop's Q to the next one's scan input, the last Q to scan_out
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$tie getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $tie
    puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# Repair keeps off the nets between synchronizer stages from here on.
foreach inst $first_stages {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
}

# cells added since the grid was built take their supplies
global_connect
check_stage 0
save_stage 6_stitch
estimate_parasitics -placement
report_timing_stage 6_stitch
