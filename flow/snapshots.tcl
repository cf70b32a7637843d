# Detailed routing that a stopped run continues, for the route and ECO stages (flow/route.tcl,
# flow/eco.tcl).
#
# A stage keeps its snapshots in one folder, in a subfolder for each run (run-1, run-2, ...), with a key
# file that holds the hashes of the stage's input database and its settings files. A folder whose key
# differs is deleted. A snapshot is a routed database and not a result: the run that continues from it
# counts its violations again, and the stage saves its own database only once the router has converged.
#
# From the stage's input the router runs its whole schedule in one call and writes drt_iterN.odb after
# iteration N (detailed_route_debug -snapshot_dir with the debug group 'snapshot'; without the debug level
# this OpenROAD wrote none); scripts/prune_snapshots.sh keeps the newest while it runs.
#
# From a snapshot after iteration N the run goes on with iteration N + 1 of the same schedule
# (route_schedule, flow/settings/route_schedule.tcl), one iteration at a time (drt::step_dr). A new call of
# detailed_route would begin the schedule again, and on base-22's route the restarted iterations 3 to 9
# removed 1 to 4% of the violations each (6 to 16 minutes apiece at 7 to 11 cores), where its iterations 10
# to 12 removed 18%, 15% and 20%. The router's state is written to the database only when its steps end
# (drt::step_end), and a second router started in the same session kept the first one's violations (on a
# test block its count doubled, from 361 to 722, and then stalled), so a run from a snapshot steps for
# route_resume_minutes, writes its snapshot and ends; the Makefile starts the stage again until it has
# converged. Each such run reads the database and checks pin access again (about 5 minutes on the base at 14
# threads), and its first step checks the routed database. Single steps lack the growth of the clip size
# that the router adds between its own iterations (read from this build: up to 18 more, after iterations in
# which a worker raised a flag).

# The hashes of the files that decide a stage's snapshots.
proc snapshot_key {files} {
    set key {}
    foreach file $files {
        if {![file exists $file]} {
            error "snapshots: $file is missing"
        }
        lappend key [lindex [exec sha256sum $file] 0]
    }
    return $key
}

# Whether a database reads back, tried in a child OpenROAD session: a snapshot of a run that was stopped
# while it was written does not.
proc snapshot_readable {file} {
    set script [file join [file dirname $file] read_check.tcl]
    set channel [open $script w]
    puts $channel "read_db [list $file]"
    puts $channel {puts "instances: [llength [[ord::get_db_block] getInsts]]"}
    close $channel
    set readable [expr {![catch {exec openroad -no_init -exit $script 2>@1} message]
        && [string match "*instances: *" $message]}]
    file delete $script
    return $readable
}

# Prepares the folder for a new run and returns {snapshot run_folder next}: the newest snapshot of an
# earlier run with the same key that reads back (empty if none), the new run's folder, and the iteration
# of the schedule that comes next (0 from the stage's input). Run folders other than the snapshot's are
# deleted. history.txt in the folder names what each run started from.
proc snapshot_start {folder key} {
    set saved_key {}
    if {[file exists $folder/key]} {
        set channel [open $folder/key]
        set saved_key [string trim [read $channel]]
        close $channel
    }
    if {$saved_key ne $key} {
        file delete -force $folder
    }
    file mkdir $folder
    set channel [open $folder/key w]
    puts $channel $key
    close $channel

    set files {}
    foreach file [glob -nocomplain -directory $folder -type f run-*/drt_iter*.odb] {
        lappend files [list [file mtime $file] $file]
    }
    set start {}
    set next 0
    foreach entry [lsort -decreasing -integer -index 0 $files] {
        set file [lindex $entry 1]
        if {[regexp {drt_iter(\d+)\.odb$} $file - iteration] && [snapshot_readable $file]} {
            set start $file
            set next [expr {$iteration + 1}]
            break
        }
        puts "snapshots: $file does not read back"
    }
    set runs [glob -nocomplain -directory $folder -type d run-*]
    set last 0
    foreach run $runs {
        regexp {run-(\d+)$} $run - number
        set last [expr {max($last, $number)}]
        if {$start eq "" || [file dirname $start] ne $run} {
            file delete -force $run
        }
    }
    set run [expr {$last + 1}]
    set run_folder $folder/run-$run
    file mkdir $run_folder
    set channel [open $folder/history.txt a]
    if {$start ne ""} {
        puts "snapshots: run $run continues from $start with iteration $next of the schedule"
        puts $channel "run $run: from $start, iteration $next on"
    } else {
        puts $channel "run $run: from the stage's input"
    }
    close $channel
    return [list $start $run_folder $next]
}

# An entry of the schedule as a resumed run makes it: the router itself runs its rip-up-all iterations
# incrementally (mode 3) on a database with routed nets, and with mode 1 a test block's first step on a
# snapshot went from 1,049 violations to 4,317, with mode 3 it kept 1,049.
proc snapshot_strategy {iteration} {
    global route_schedule
    set strategy [lindex $route_schedule $iteration]
    if {[lindex $strategy 7] == 1} {
        lset strategy 7 3
    }
    return $strategy
}

# Routes the open database and returns {violations finished}. With next 0 the whole schedule runs in one
# call (detailed_route_counted, flow/route_common.tcl, with args) and snapshots go to run_folder, of
# which the newest kept are kept. With next > 0 the schedule goes on from that iteration until an
# iteration ends after minutes minutes; finished is 0 when it stopped with violations before the
# schedule's end, and the database is then in run_folder's snapshot, for the stage's next run.
proc snapshot_route {run_folder kept next minutes args} {
    global route_schedule
    set history [file dirname $run_folder]/history.txt
    if {$next == 0} {
        exec scripts/prune_snapshots.sh [pid] $run_folder $kept >@stdout 2>@stderr &
        detailed_route_debug -snapshot_dir $run_folder
        set_debug_level DRT snapshot 1
        set violations [detailed_route_counted {*}$args]
        set_debug_level DRT snapshot 0
        set channel [open $history a]
        puts $channel "[file tail $run_folder]: $violations violations at the end of the schedule"
        close $channel
        return [list $violations 1]
    }
    set length [llength $route_schedule]
    if {$next >= $length} {
        error "snapshots: the router's schedule has $length iterations, and the snapshot is after the last"
    }
    detailed_route -single_step_dr {*}$args
    # The router counts no violation before its first iteration, and an iteration that rips up only
    # near violations does nothing without them: the first step checks the routed database.
    drt::step_dr {*}[snapshot_strategy 0]
    set violations [drt::detailed_route_num_drvs]
    set counts [list $violations]
    puts "snapshots: $violations violations on the snapshot"
    set iteration $next
    set stop [expr {[clock seconds] + 60 * $minutes}]
    while {$violations > 0 && $iteration < $length && ($iteration == $next || [clock seconds] < $stop)} {
        drt::step_dr {*}[snapshot_strategy $iteration]
        set violations [drt::detailed_route_num_drvs]
        lappend counts $violations
        puts "snapshots: $violations violations after iteration $iteration of the schedule"
        incr iteration
    }
    drt::step_end
    set channel [open $history a]
    puts $channel "[file tail $run_folder]: violations on the snapshot and after iterations $next to\
        [expr {$iteration - 1}]: $counts"
    close $channel
    if {$violations == 0 || $iteration >= $length} {
        return [list $violations 1]
    }
    set snapshot $run_folder/drt_iter[expr {$iteration - 1}].odb
    write_db $snapshot.new
    file rename -force $snapshot.new $snapshot
    return [list $violations 0]
}
