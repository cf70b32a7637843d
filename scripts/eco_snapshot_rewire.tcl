# Takes the wires off the nets of an ECO stage's snapshot whose pins changed in the repair while none of
# their cells was new, resized or moved, so that the detailed router routes them again when the stage
# continues from the snapshot. Used once, on run final-11 (flow of fc3a63d), whose ECO stage kept the
# wires of such nets: the repair's pin swaps and the loads that its buffering and cloning moved to new
# nets leave every cell of the net in place, and the stage's detailed route stopped on DRT-0206 after its
# iteration 3 with 23 nets whose pins the kept wires did not reach (runs/base-24-layout.rst). flow/eco.tcl
# now selects these nets itself, so its own runs do not need this script.
#
#   INPUT=build/flow/10_route.odb SNAPSHOT=build/flow/10_eco.snapshots/run-1/drt_iter2.odb \
#       OUT=... openroad -exit -no_init scripts/eco_snapshot_rewire.tcl
#
# OUT may be SNAPSHOT itself; the database is written to OUT.new and renamed.

foreach name {INPUT SNAPSHOT OUT} {
    if {![info exists ::env($name)]} {
        error "eco_snapshot_rewire: $name is not set"
    }
}

source flow/eco_common.tcl

# Each signal net's pins (net_pins) and each instance's master and location.
proc net_pins_all {block pins_var cells_var} {
    upvar $pins_var pins $cells_var cells
    foreach inst [$block getInsts] {
        set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set pins([$net getName]) [net_pins $net]
        }
    }
}

set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(INPUT)
net_pins_all [[$input_db getChip] getBlock] before_pins before_cells
odb::dbDatabase_destroy $input_db

read_db $::env(SNAPSHOT)
set block [ord::get_db_block]
net_pins_all $block after_pins after_cells

set rewired 0
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists after_pins($name)] || ![info exists before_pins($name)]} {
        continue
    }
    if {$before_pins($name) eq $after_pins($name)} {
        continue
    }
    # A net with a new, resized or moved cell lost its wires in the stage and was routed again.
    set moved 0
    foreach pin $after_pins($name) {
        set inst [lindex [split $pin /] 0]
        if {$inst ne "PIN" && (![info exists before_cells($inst)] || $before_cells($inst) ne $after_cells($inst))} {
            set moved 1
            break
        }
    }
    if {$moved} {
        incr touched
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco_snapshot_rewire: $touched nets with changed pins had a new, resized or moved cell;\
    $rewired nets with changed pins and every cell in place lost their wires"
if {$rewired == 0} {
    error "eco_snapshot_rewire: no net to route again"
}
write_db $::env(OUT).new
file rename -force $::env(OUT).new $::env(OUT)
