# Procedures of the ECO stage (flow/eco.tcl) and of scripts/eco_snapshot_rewire.tcl, and the route stage's
# retry after DRT-1231 (eco_route, flow/route.tcl). They are kept out of flow/route_common.tcl, which the
# global route stage's stamp hashes.

# A net's pins as a sorted list of "instance/pin" (and "PIN/port" for its ports), to find the nets whose
# connections a repair changed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

# The ECO stage's snapshot key (snapshot_key, flow/snapshots.tcl) with each SPEF hashed without its *DATE
# line: the Makefile extracts the routed database again before each run of the stage, and the new SPEF
# differs from the old one only in that line (final-11: the same 204,441,647 bytes, first difference in
# line 3), which with the whole file hashed deleted the snapshots of the stopped run.
proc eco_snapshot_key {files} {
    set key {}
    foreach file $files {
        if {![file exists $file]} {
            error "eco: $file is missing"
        }
        if {[string match *.spef $file]} {
            set hash [exec sh -c {grep -v '^\*DATE ' "$1" | sha256sum} sh $file]
        } else {
            set hash [exec sha256sum $file]
        }
        lappend key [lindex $hash 0]
    }
    return $key
}

# Takes the wires off every signal net of an instance and returns the nets' names, sorted.
proc eco_clear_instance_wires {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    return [lsort -unique $names]
}

# The detailed route of the route and ECO stages: snapshot_route (flow/snapshots.tcl) with run_folder,
# next, kept, minutes and the router's args, returning what it returns. The router can stop with DRT-1231
# on a pin without an access point: final-11's ECO, resumed from a snapshot, stopped so in its iteration 4
# on _113418_/S0 (mux4_2), whose net the repair had not touched, beside _114292_, resized and moved into
# the next site, and base-28c's route, resumed from its snapshot after iteration 3, in its check step on
# u_regs.pkt_count[3]$_DFFE_PN0P_/RESET_B. The instance of such a pin then loses the wires of all its
# signal nets (eco_clear_instance_wires), at most retries times for each pin over the stage's runs. From
# the stage's input (next 0) the whole call runs again. A run from a snapshot has written none of its
# steps to the database, which still holds the snapshot: that is saved again with the wires taken off,
# continue_file is written, and the proc returns {violations retry}, so that the stage's next run
# continues from it. Any other error stops the stage.
proc eco_route {run_folder next retries continue_file kept minutes args} {
    set history [file dirname $run_folder]/history.txt
    set transcript [file dirname $run_folder]/router.log
    set tries 0
    # The router's error returns only its id (DRT-1231), and its text goes to the log: a stepped call's
    # transcript holds it. A call from the stage's input is not transcribed, since detailed_route_counted
    # redirects the log itself and OpenROAD allows one redirect at a time (UTL-0102, final-14's first
    # antenna round from round 0): a bare DRT-1231 there stops the stage, and its next run goes on from
    # the newest snapshot, where the retry reads the pin.
    file delete $transcript
    while {[catch {
        if {$next > 0} {
            tee -file $transcript [list snapshot_route $run_folder $kept $next $minutes {*}$args]
        } else {
            snapshot_route $run_folder $kept $next $minutes {*}$args
        }
    } result]} {
        set message $result
        if {$result eq "DRT-1231" && [file exists $transcript]} {
            set channel [open $transcript]
            foreach line [split [read $channel] \n] {
                if {[string match {*DRT-1231*} $line]} {
                    set message $line
                }
            }
            close $channel
        }
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $message - inst_name pin_name]} {
            error $result
        }
        # A stage's run that retries from a snapshot ends, so the tries on this pin are also counted in the
        # history of the stage's earlier runs.
        set earlier 0
        if {[file exists $history]} {
            set channel [open $history]
            foreach line [split [read $channel] \n] {
                if {[string first "DRT-1231 at $inst_name/$pin_name " $line] >= 0} {
                    incr earlier
                }
            }
            close $channel
        }
        incr tries
        if {$tries > $retries || $earlier + 1 > $retries} {
            error "route: DRT-1231 after $retries retries: $message"
        }
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            error "route: $message, and the design has no instance $inst_name"
        }
        set cleared [eco_clear_instance_wires $inst]
        set line "[file tail $run_folder]: DRT-1231 at $inst_name/$pin_name (try $tries of $retries),\
            wires taken off [join $cleared {, }]"
        puts "route: $line"
        set channel [open $history a]
        puts $channel $line
        close $channel
        if {$next > 0} {
            set snapshot $run_folder/drt_iter[expr {$next - 1}].odb
            write_db $snapshot.new
            file rename -force $snapshot.new $snapshot
            close [open $continue_file w]
            return [list -1 retry]
        }
    }
    return $result
}

# Rounds of diodes and routing on the ECO stage's routed wires, with every other cell in place, until
# check_antennas finds no net over a ratio or max_rounds have run. repair_antennas routes its diodes' nets
# again globally on the usage that the route leaves, and the detailed router refuses guides that this
# leaves congested: base-26's first round stopped so, on DRT-0352 ("Input route guides are congested").
# Each round therefore routes the whole design globally again, as the stage does before its detailed
# route, with the global route's layer adjustments and congestion_iterations rounds against overflow, and
# its detailed route must converge. The nets that are left stand in the report for sign-off to judge.
#
# A round takes hours on the design (final-14's first: 46 minutes of repair_antennas, a global route and
# a detailed route from 94,626 violations), so a stopped stage goes on from what its rounds reached. Each
# round's detailed route keeps snapshots in 10_eco.round-N.snapshots (eco_route, with the stage's key and
# the round's number as the folder's key), and the database of each converged route is saved as
# 10_eco.round-N.odb with the key in 10_eco.round-N.key (round 0 is the ECO's own route). The stage's
# next run starts from the newest of these (eco_round_start). The rounds begin with round; run_folder and
# next are those of a round's route that goes on from its snapshot (snapshot_start), or next is -1 to
# begin the round with its check. Returns "done", or "stopped" when the route goes on in the stage's
# next run (continue_file written).
proc eco_antenna_rounds {diode_cell max_rounds report drc_report adjustments congestion_iterations \
        out key round run_folder next retries continue_file kept minutes} {
    while {$round <= $max_rounds} {
        if {$next < 0} {
            if {[check_antennas -report_file $report] == 0} {
                return done
            }
            puts "eco: antenna round $round"
            if {![repair_antennas_in_place $diode_cell]} {
                puts "eco: antenna round $round: repair_antennas inserted nothing"
                return done
            }
            foreach {layer adjustment} $adjustments {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            global_route -allow_congestion -resistance_aware -congestion_iterations $congestion_iterations
            lassign [snapshot_start $out/10_eco.round-$round.snapshots [concat $key $round]] - run_folder
            set next 0
        }
        lassign [eco_route $run_folder $next $retries $continue_file $kept $minutes -verbose 1 \
            -output_drc $drc_report] violations finished
        if {$finished eq "retry"} {
            puts "eco: antenna round $round continues from the saved snapshot in the stage's next run"
            return stopped
        }
        if {!$finished} {
            close [open $continue_file w]
            puts "eco: antenna round $round: $violations violations, continued in the stage's next run"
            return stopped
        }
        if {$violations > 0} {
            error "eco: detailed routing after antenna round $round left $violations violations, see $drc_report"
        }
        eco_round_save $out $key $round
        file delete -force $out/10_eco.round-$round.snapshots
        incr round
        set next -1
    }
    check_antennas -report_file $report
    return done
}

# Saves the open database as round's converged route, 10_eco.round-N.odb with its key, and deletes the
# earlier rounds' databases.
proc eco_round_save {out key round} {
    set file $out/10_eco.round-$round.odb
    write_db $file.new
    file rename -force $file.new $file
    set channel [open $out/10_eco.round-$round.key w]
    puts $channel $key
    close $channel
    foreach other [glob -nocomplain $out/10_eco.round-*.odb] {
        if {[regexp {round-(\d+)\.odb$} $other - number] && $number < $round} {
            file delete -force $other $out/10_eco.round-$number.key
        }
    }
    puts "eco: round $round saved in $file"
}

# Where the stage's run starts: {round_saved start run_folder next}. round_saved is the newest round whose
# converged route was saved with this key and reads back (-1 if none, and then the rest is empty). The
# run then goes on with round_saved + 1: from that round's newest snapshot (start, run_folder, next from
# snapshot_start), or with start the saved database and next -1.
proc eco_round_start {out key} {
    set saved -1
    foreach file [glob -nocomplain $out/10_eco.round-*.odb] {
        if {![regexp {round-(\d+)\.odb$} $file - number] || $number <= $saved} {
            continue
        }
        set key_file $out/10_eco.round-$number.key
        if {![file exists $key_file]} {
            continue
        }
        set channel [open $key_file]
        set saved_key [string trim [read $channel]]
        close $channel
        if {$saved_key eq $key && [snapshot_readable $file]} {
            set saved $number
        } else {
            puts "eco: $file is of another input or does not read back"
        }
    }
    if {$saved < 0} {
        return {-1 {} {} -1}
    }
    set round [expr {$saved + 1}]
    lassign [snapshot_start $out/10_eco.round-$round.snapshots [concat $key $round]] start run_folder next
    if {$start eq ""} {
        return [list $saved $out/10_eco.round-$saved.odb {} -1]
    }
    return [list $saved $start $run_folder $next]
}
