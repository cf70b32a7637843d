# Hand-off views: the typical corner, beside the slow and fast corners of the kit file and the extraction
# rules of the extraction file. The SRAMs have only a typical view, which every corner reads.

set typical_corner tt_025C_1v80
set typical_lib $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$typical_corner.lib
set rcx_rules(typical) $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set corner_name(typical) $typical_corner
