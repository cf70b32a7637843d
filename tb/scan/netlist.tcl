# Netlist and chain lengths of a stitched database, for scripts/scan_shift_check.sh.

set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
set cut_chain $::env(SCAN_CUT)

read_db $database
set block [ord::get_db_block]

# Buffers, clock buffers and delay cells may sit on a link after repair. All of them pass the bit unchanged.
proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|dlyb[a-z0-9]*)_[0-9]+$} \
        [[$inst getMaster] getName]
}

# Scan inputs reached from a net through buffers, with the ports and nets passed on the way.
proc link_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $loads $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

# Each chain is followed from its scan_in port to the port that its last flop reaches.
set visited [dict create]
set lengths {}
set cut_flop ""
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    set flops {}
    while 1 {
        lassign [link_loads $net] loads ports
        if {[llength $loads] > 1} {
            error "chain $chain forks after [llength $flops] flops"
        }
        if {[llength $loads] == 0} {
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $visited [$flop getName]]} {
            error "[$flop getName] is reached twice, the second time from chain $chain"
        }
        dict set visited [$flop getName] $chain
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {"scan_out\[$chain\]" ni $ports} {
        error "chain $chain ends after [llength $flops] flops without reaching scan_out\[$chain\]"
    }
    lappend lengths [llength $flops]
    puts "chain $chain: [llength $flops] flops in the database"
    if {$chain == $cut_chain} {
        set cut_flop [lindex $flops [expr {[llength $flops] / 2}]]
    }
}

if {[dict size $visited] != $scan_flops} {
    error "the chains hold [dict size $visited] of the $scan_flops scan flops"
}

# bad input: one link cut in the middle of a chain, leaving a scan input open
if {$cut_flop ne ""} {
    [$cut_flop findITerm SCD] disconnect
    puts "chain $cut_chain cut at the scan input of [$cut_flop getName]"
}

set file [open $out/lengths.txt w]
puts $file $lengths
close $file
write_verilog $out/demod.v
