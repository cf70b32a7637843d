# The route and ECO stages' detailed route wrapper (eco_route, flow/eco_common.tcl) on a routed snapshot of the
# route_snapshots test block, with snapshot_route replaced by a stand-in that stops with the router's
# DRT-1231 message on its first call. Prints CASE name ok|FAIL lines.
source flow/route_common.tcl
source flow/snapshots.tcl
source flow/eco_common.tcl
set work $::env(WORK)
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

proc wired_nets {inst} {
    set wired {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            lappend wired [$net getName]
        }
    }
    return $wired
}
# An instance with at least two signal nets that have wires, and the name of its first pin.
proc wired_instance {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [llength [wired_nets $inst]] >= 2} {
            set ::target $inst
            set ::name [$inst getName]
            set ::pin [[[lindex [$inst getITerms] 0] getMTerm] getName]
            puts "instance $::name, wired nets: [wired_nets $inst]"
            return
        }
    }
    puts "CASE setup FAIL: no routed instance with two wired nets"
    exit 1
}
wired_instance

# The stand-in: the first $::failures calls stop as the router does, the next returns {0 1} and records
# the wired nets of the target that it saw.
set calls 0
proc snapshot_route {run_folder kept next minutes args} {
    incr ::calls
    if {$::calls <= $::failures} {
        error "\[ERROR DRT-1231\] Pin $::failing_pin does not have access point"
    }
    set ::seen [wired_nets $::target]
    return {0 1}
}
proc report {case ok detail} {
    puts "CASE $case [expr {$ok ? "ok" : "FAIL"}] $detail"
}
file mkdir $work/eco/run-1

# 1. From the stage's input: one DRT-1231, the target's wires come off, the call runs again and its result
# is returned; history.txt names the nets.
set failures 1
set calls 0
set failing_pin $name/$pin
set result [eco_route $work/eco/run-1 0 2 $work/eco/continue 2 0]
report input [expr {$result eq {0 1} && $calls == 2 && $seen eq {}}] "result $result, calls $calls, wired $seen"
set channel [open $work/eco/history.txt]
set history [read $channel]
close $channel
report history [string match "*DRT-1231 at $name/$pin*" $history] [string trim $history]

# 2. From a snapshot, on another instance whose nets still have wires: the database is saved as the
# snapshot that the run came from, and the continue file is written.
wired_instance
set failing_pin $name/$pin
set calls 0
set result [eco_route $work/eco/run-1 6 2 $work/eco/continue 2 0]
set saved [expr {[file exists $work/eco/run-1/drt_iter5.odb] && [file size $work/eco/run-1/drt_iter5.odb] > 0}]
report snapshot [expr {$result eq {-1 retry} && $calls == 1 && $saved && [file exists $work/eco/continue]
    && [wired_nets $target] eq {}}] "result $result, calls $calls, snapshot $saved"

# 3. Another error stops the stage.
proc snapshot_route {args} {
    error "\[ERROR DRT-0206\] checkConnectivity error"
}
report other [expr {[catch {eco_route $work/eco/run-1 0 2 $work/eco/continue 2 0} message]
    && [string match "*DRT-0206*" $message]}] $message

# 4. A pin that keeps failing stops the stage after the retries (a stage folder of its own, whose history
# names no try on that pin yet).
proc snapshot_route {args} {
    incr ::calls
    error "\[ERROR DRT-1231\] Pin $::failing_pin does not have access point"
}
file mkdir $work/eco4/run-1
set calls 0
report retries [expr {[catch {eco_route $work/eco4/run-1 0 2 $work/eco4/continue 2 0} message]
    && [string match "*after 2 retries*" $message] && $calls == 3}] "$message, calls $calls"

# 6. The tries of the stage's earlier runs count: from a snapshot, a pin whose instance lost its wires in
# two earlier runs of the stage (history.txt) stops the stage at once with retries 2, and a third pin is
# still retried.
file mkdir $work/eco6/run-1
set channel [open $work/eco6/history.txt w]
puts $channel "run-1: DRT-1231 at $name/$pin (try 1 of 2), wires taken off x"
puts $channel "run-2: DRT-1231 at $name/$pin (try 1 of 2), wires taken off x"
close $channel
set failing_pin $name/$pin
set calls 0
set stopped [expr {[catch {eco_route $work/eco6/run-1 6 2 $work/eco6/continue 2 0} message]
    && [string match "*after 2 retries*" $message] && $calls == 1}]
wired_instance
set failing_pin $name/$pin
set calls 0
set result [eco_route $work/eco6/run-1 6 2 $work/eco6/continue 2 0]
report earlier_runs [expr {$stopped && $result eq {-1 retry} && $calls == 1}] \
    "first pin: $message; second pin: result $result, calls $calls"

# 5. An instance that the design does not have stops the stage.
set calls 0
set failing_pin nosuch_inst/A
report unknown [expr {[catch {eco_route $work/eco/run-1 0 2 $work/eco/continue 2 0} message]
    && [string match "*no instance nosuch_inst*" $message]}] $message

# 7. The real router's error returns only its id and logs its text: in a stepped run the pin is read from
# the call's transcript (router.log beside the run folders), and the instance loses its wires.
wired_instance
set failing_pin $name/$pin
proc snapshot_route {run_folder kept next minutes args} {
    incr ::calls
    if {$::calls <= 1} {
        utl::error DRT 1231 "Pin $::failing_pin does not have access point"
    }
    set ::seen [wired_nets $::target]
    return {0 1}
}
file mkdir $work/eco7/run-1
set calls 0
set result [eco_route $work/eco7/run-1 3 2 $work/eco7/continue 2 0]
set channel [open $work/eco7/history.txt]
set history [read $channel]
close $channel
report logged [expr {$result eq {-1 retry} && $calls == 1 && [wired_nets $target] eq {}
    && [string match "*DRT-1231 at $name/$pin*" $history]}] "result $result, calls $calls"

# 8. From the stage's input the call redirects the log itself, as detailed_route_counted does, and must
# not meet a redirect of eco_route's (UTL-0102).
proc snapshot_route {run_folder kept next minutes args} {
    utl::teeStringBegin
    utl::info DRT 199 "  Number of violations = 0."
    set log [utl::teeStringEnd]
    return {0 1}
}
file mkdir $work/eco8/run-1
report nested [expr {![catch {eco_route $work/eco8/run-1 0 2 $work/eco8/continue 2 0} result]
    && $result eq {0 1}}] "result $result"
