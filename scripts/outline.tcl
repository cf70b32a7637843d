# Outline that gives the planned utilization to the standard cells of a database:
#   ODB=build/flow/9_groute.odb openroad -exit -no_init scripts/outline.tcl
# Fill and decap cells are not counted, as in the floorplan check.

source flow/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {*__fill_*} [$master getName]] && ![string match {*__decap_*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core = cell area / utilization + macros + keep-out inside the core, die = core + margins, width = aspect x height
set inside_keepout [expr {($keepout_size - $core_margin) ** 2}]
set core_area [expr {$cell_area / $utilization + $macro_area + $inside_keepout}]
set margins [expr {2.0 * $core_margin}]
set b [expr {-($aspect * $margins + $margins)}]
set c [expr {$margins * $margins - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {$aspect * $die_height}]

puts [format "standard cells %.0f um2, macros %.0f um2, keep-out in the core %.0f um2" $cell_area $macro_area $inside_keepout]
puts [format "die %.2f x %.2f um for %.0f%% utilization (before rounding to rows and sites)" \
    $die_width $die_height [expr {100.0 * $utilization}]]
