# Flow settings, one file a stage in flow/settings/, sourced from the project's root.
# A stage that make runs names its own files in FLOW_SETTINGS, the files that its stamp hashes, so a
# setting that the stage reads from any other file stops it instead of slipping past the stamp.

if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings_files $::env(FLOW_SETTINGS)
} else {
    set settings_files [list flow/settings/kit.tcl]
    foreach file [lsort [glob flow/settings/*.tcl]] {
        if {$file ni $settings_files} {
            lappend settings_files $file
        }
    }
}
foreach file $settings_files {
    source $file
}
