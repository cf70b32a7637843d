# Flow settings, by stage. Every stage script sources this file from the project's root.

set design demod
set threads 8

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

# synthesis
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set buffer_cell {sky130_fd_sc_hd__buf_2 A X}
set units {u_crg u_ahb u_regs u_pbuf u_seq u_est u_eq u_mf u_bmp u_trl u_trb u_dout}

# floorplan
# The outline follows the first synthesis of the base netlist. Standard-cell area after placement, with taps,
# buffers, scan flops and later the clock tree, is taken as growth times the synthesized area. The first
# placement measured 1.46, and 0.04 more is left for the clock tree. Once the outline is frozen, die_size
# holds it and the derivation is no longer used.
set utilization 0.44
set growth 1.50
set aspect 1.3
set die_size {}
set core_margin 10.0
set macro_channel 60.0
set keepout_size 300.0
set sample_gap 150.0
set site unithd
set row_height 2.72
set site_width 0.46
set pin_layer_vertical met2
set pin_layer_horizontal met3

# macro places and orientations, by instance; the floorplan script computes the coordinates
set macros {
    bank1 u_pbuf.u_bank1.u_macro R180
    bank0 u_pbuf.u_bank0.u_macro MY
    gram  u_est.u_gram.u_macro   MY
    surv2 u_trb.u_surv2.u_macro  R0
    table u_mf.u_table.u_macro   MX
    surv0 u_trb.u_surv0.u_macro  MX
    surv1 u_trb.u_surv1.u_macro  MX
}
set macro_halo 2.0

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_row_width 14.0

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.4
set strap5_width 1.6
set strap5_pitch 54.4

# scan
set scan_chains 8
set core_chains 7

# placement
set place_density 0.60
set buffer_gain 4.0
set min_layer met1
set max_layer met4
set clock_min_layer met3
set signal_wire_layer met2
set clock_wire_layer met3
