# Extraction, one rule set per corner as sign-off uses them

set rcx_rules(slow) $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast) $pdk/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set corner_name(slow) $slow_corner
set corner_name(fast) $fast_corner
