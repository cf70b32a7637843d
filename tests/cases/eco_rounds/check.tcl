# The ECO stage's antenna rounds that go on after a stop (eco_antenna_rounds, eco_round_save and
# eco_round_start, flow/eco_common.tcl) on a routed snapshot of the route_snapshots test block. The
# antenna check, the diodes, the global route and the router are stand-ins; eco_route, the snapshot
# folders and the saved databases are the flow's own. Prints CASE name ok|FAIL lines.
source flow/route_common.tcl
source flow/snapshots.tcl
source flow/eco_common.tcl
set work $::env(WORK)
read_db $::env(ROUTED_DB)

# Stand-ins. check_antennas returns the next of ::antennas (0 when the list is used up), the repair inserts
# a diode, and the route returns the next entry of ::routes for the round being routed.
proc check_antennas {args} {
    incr ::checks
    set count [lindex $::antennas 0]
    set ::antennas [lrange $::antennas 1 end]
    return [expr {$count eq "" ? 0 : $count}]
}
proc repair_antennas_in_place {args} {
    incr ::repairs
    return 1
}
proc set_global_routing_layer_adjustment {args} {}
proc global_route {args} {
    incr ::global_routes
}
proc snapshot_route {run_folder kept next minutes args} {
    lappend ::routed [list [file tail [file dirname $run_folder]] $next]
    set result [lindex $::routes 0]
    set ::routes [lrange $::routes 1 end]
    return $result
}
proc report {case ok detail} {
    puts "CASE $case [expr {$ok ? "ok" : "FAIL"}] $detail"
}
proc reset {antennas routes} {
    set ::antennas $antennas
    set ::routes $routes
    set ::checks 0
    set ::repairs 0
    set ::global_routes 0
    set ::routed {}
}
proc rounds {out key round folder next} {
    file mkdir $out
    return [eco_antenna_rounds diode 3 $out/antenna.rpt $out/drc.rpt {met1 0.45} 50 $out $key $round \
        $folder $next 2 $out/continue 2 60]
}
proc saved {out} {
    set names {}
    foreach file [lsort [glob -nocomplain -tails -directory $out 10_eco.round-*]] {
        lappend names $file
    }
    return $names
}

# 1. Two rounds whose routes converge, and the third check finds no antenna: each round's database is
# saved, only the newest is kept, and the rounds' snapshot folders are gone.
reset {7 3 0} {{0 1} {0 1}}
set state [rounds $work/r1 k1 1 {} -1]
report converge [expr {$state eq "done" && $checks == 3 && $repairs == 2 && $global_routes == 2
    && [saved $work/r1] eq {10_eco.round-2.key 10_eco.round-2.odb}}] \
    "state $state, checks $checks, repairs $repairs, saved [saved $work/r1], routed $routed"

# 2. The second round's route stops before it converges: the stage is to go on in its next run.
reset {5 5 5} {{0 1} {9 0}}
set state [rounds $work/r2 k2 1 {} -1]
report stop [expr {$state eq "stopped" && [file exists $work/r2/continue]
    && [saved $work/r2] eq {10_eco.round-1.key 10_eco.round-1.odb 10_eco.round-2.snapshots}}] \
    "state $state, saved [saved $work/r2], routed $routed"

# 3. The next run starts after the saved round, from its database, and another key starts afresh.
set start [eco_round_start $work/r2 k2]
set other [eco_round_start $work/r2 k3]
report start [expr {[lindex $start 0] == 1 && [lindex $start 1] eq "$work/r2/10_eco.round-1.odb"
    && [lindex $start 3] == -1 && [lindex $other 0] == -1}] "start $start, other key $other"

# 4. A snapshot of the second round's route: the next run goes on from it with the next iteration.
set folder [lindex [glob -directory $work/r2/10_eco.round-2.snapshots -type d run-*] 0]
write_db $folder/drt_iter4.odb
set start [eco_round_start $work/r2 k2]
report snapshot [expr {[lindex $start 0] == 1 && [lindex $start 1] eq "$folder/drt_iter4.odb"
    && [lindex $start 3] == 5}] "start $start"

# 5. That run converges the second round's route and the third check finds no antenna.
reset {0} {{0 1}}
set state [rounds $work/r2 k2 2 [lindex $start 2] 5]
report resume [expr {$state eq "done" && $checks == 1 && $repairs == 0 && $global_routes == 0
    && $routed eq {{10_eco.round-2.snapshots 5}}
    && [saved $work/r2] eq {10_eco.round-2.key 10_eco.round-2.odb}}] \
    "state $state, checks $checks, saved [saved $work/r2], routed $routed"

# 6. A saved database that does not read back is passed over.
file mkdir $work/r6
close [open $work/r6/10_eco.round-0.odb w]
set channel [open $work/r6/10_eco.round-0.key w]
puts $channel k6
close $channel
set start [eco_round_start $work/r6 k6]
report unreadable [expr {[lindex $start 0] == -1}] "start $start"

# 7. The rounds stop at max_rounds and the report is written again after the last.
reset {4 4 4 4} {{0 1} {0 1} {0 1}}
set state [rounds $work/r7 k7 1 {} -1]
report max_rounds [expr {$state eq "done" && $repairs == 3 && $checks == 4}] \
    "state $state, repairs $repairs, checks $checks"
