# Detailed routing that writes a snapshot database after each of the router's iterations, and the choice
# of the snapshot that a stopped stage continues from. Used by the ECO stage (flow/eco.tcl); the route
# stage (flow/route.tcl) does the same with its own copy of these steps.
#
# A stage keeps its snapshots in one folder, in a subfolder for each run (run-1, run-2, ...), with a key
# file that holds the hashes of the stage's inputs. A folder whose key differs is deleted. The router
# writes drt_iterN.odb after iteration N (detailed_route_debug -snapshot_dir with the debug group
# 'snapshot'; without the debug level this OpenROAD wrote none), and scripts/prune_snapshots.sh keeps the
# newest while it runs. A snapshot is a database on disk and not a result: the run that continues from it
# counts its violations again, and the stage saves its own database only once the router has converged.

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
    return [expr {![catch {exec openroad -no_init -exit $script 2>@1} message]
        && [string match "*instances: *" $message]}]
}

# Prepares the folder for a new run and returns {snapshot run_folder}: the newest snapshot of an earlier
# run with the same key that reads back (empty if none), and the new run's folder. history.txt in the
# folder names what each run started from.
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
    foreach entry [lsort -decreasing -integer -index 0 $files] {
        set file [lindex $entry 1]
        if {[snapshot_readable $file]} {
            set start $file
            break
        }
        puts "snapshots: $file does not read back"
    }
    set run [expr {[llength [glob -nocomplain -directory $folder -type d run-*]] + 1}]
    set run_folder $folder/run-$run
    file mkdir $run_folder
    set channel [open $folder/history.txt a]
    if {$start ne ""} {
        puts "snapshots: run $run continues from $start"
        puts $channel "run $run: from $start"
    } else {
        puts $channel "run $run: from the stage's input"
    }
    close $channel
    return [list $start $run_folder]
}

# detailed_route_counted (flow/route_common.tcl) with a snapshot after each iteration into run_folder,
# of which the newest kept are kept while it runs. Returns the router's last violation count.
proc snapshot_route {run_folder kept args} {
    exec scripts/prune_snapshots.sh [pid] $run_folder $kept >@stdout 2>@stderr &
    detailed_route_debug -snapshot_dir $run_folder
    set_debug_level DRT snapshot 1
    set violations [detailed_route_counted {*}$args]
    set_debug_level DRT snapshot 0
    set channel [open [file dirname $run_folder]/history.txt a]
    puts $channel "[file tail $run_folder]: $violations violations at the end of the router's schedule"
    close $channel
    return $violations
}
