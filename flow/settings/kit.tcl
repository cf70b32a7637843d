# Kit and design

set design demod

# kit
set pdk $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set cell_gds $platform/gds/sky130_fd_sc_hd.gds
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set slow_lib $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$slow_corner.lib
set fast_lib $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$fast_corner.lib
set views build/flow/views
set macro_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $views/$name.lef
    lappend macro_libs $views/${name}_TT_1p8V_25C.lib
}
set macro_gds {}
foreach name $macro_names {
    lappend macro_gds $pdk/libs.ref/sky130_sram_macros/gds/$name.gds
}

# Probe cells carry metal on every layer and the lpflow cells are for power domains.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
