# Writes what the final revision keeps from the base, one line per item, for scripts/compare_outline.py:
# the die and core, the rows, the placement blockages, the routing obstructions, the macros' places
# and every port's pins (layer and shape). Coordinates are in database units.
#   DUMP_ODB=build/flow/final/demod.odb DUMP_OUT=x.txt openroad -exit -no_init scripts/outline_dump.tcl

foreach name {DUMP_ODB DUMP_OUT} {
    if {![info exists ::env($name)]} {
        error "outline_dump: $name is not set"
    }
}
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set lines {}
proc box {b} {
    return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
lappend lines "units [$block getDbUnitsPerMicron]"
lappend lines "die [box [$block getDieArea]]"
lappend lines "core [box [$block getCoreArea]]"
set rows [$block getRows]
lappend lines "rows [llength $rows]"
foreach row $rows {
    lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrient] [box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
    lappend lines "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL"} {
        continue
    }
    lappend lines "obstruction [[$b getTechLayer] getName] [box $b]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box [$inst getBBox]] [$inst getPlacementStatus]"
    }
}
foreach bterm [$block getBTerms] {
    lappend lines "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] {
            lappend lines "pin [$bterm getName] [[$b getTechLayer] getName] [box $b] [$bpin getPlacementStatus]"
        }
    }
}
set file [open $::env(DUMP_OUT) w]
puts $file [join [lsort $lines] \n]
close $file
puts "outline_dump: [llength $lines] lines from $::env(DUMP_ODB) to $::env(DUMP_OUT)"
