# Procedures of the ECO stage (flow/eco.tcl) and of scripts/eco_snapshot_rewire.tcl. They are kept out of
# flow/route_common.tcl and flow/snapshots.tcl, which the global route and route stages' stamps hash.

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
