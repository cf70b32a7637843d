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
# Until the outline is frozen it follows the synthesized area: standard-cell area with taps, buffers, scan
# flops, the clock tree and the antenna diodes is taken as growth times the synthesized area. Measured:
# 1.39 after placement for 69b3a9b (40.7% in the CI run of 2d9fc14 at a growth of 1.50), 4.5% more for the
# clock tree and 0.9% for diodes (run base-4), so 1.46. At the freeze die_size holds the outline.
# Frozen with the RTL of 69b3a9b: the outline that growth 1.46 gives for its synthesized area.
set utilization 0.44
set growth 1.46
set aspect 1.3
set die_size {2627.06 2020.96}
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

# clock tree
# Leaf clusters of about 20 flops within 60 um keep each leaf net short on met3 and met4.
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_16
# The clock gates get a tree of their own with up to 16 gates a leaf (6 leaves). With the tree builder's
# own 4 a leaf (23 leaves), feeding the late gates from higher up had not settled after five rounds
# (trial ct-13); with 16, one round of 12 feeds did (ct-12).
set cts_gate_cluster_size 16
# A last-level branch buffer drives at most this load (pF), about six leaves, 0.15 ns of slew at ss.
set cts_branch_load 0.080
set cts_macro_buffer sky130_fd_sc_hd__clkbuf_4
set macro_clock_pin clk0
set trellis_registers u_trl.*
# Gated branches are balanced at ff, where the skew budget is tightest, and padded with the smallest
# clock buffer, about 0.075 ns there. A gate is fed from higher up only when it is later than its target
# by more than the tolerance (ns at ff). More pads than cts_max_pads on one gate, or more rounds of feeds
# than cts_max_feed_rounds, stop the stage.
set cts_balance_corner fast
set cts_pad_buffer sky130_fd_sc_hd__clkbuf_1
set cts_feed_buffer sky130_fd_sc_hd__clkbuf_4
set cts_balance_tolerance 0.04
set cts_max_pads 12
set cts_max_feed_rounds 5
# Clock budgets (ns): skew and the latest register's latency by clock and corner, and how late an SRAM's
# clock pin may be after its capture flops and after the earliest register that drives its inputs.
set clock_budget {
    clk  {slow {skew 0.50 insertion 3.0} fast {skew 0.18 insertion 1.8}}
    hclk {slow {skew 0.60 insertion 6.0} fast {skew 0.18 insertion 1.8}}
}
set sram_lag_budget {slow 0.63 fast 0.19}
# The SRAMs' read-data buffers are placed with the cells (flow/place.tcl); a buf_4 loads a dout0 pin with
# 2.4 fF against its 27.56 fF limit.
set sram_read_buffer sky130_fd_sc_hd__buf_4

# timing repair after the tree and after global routing
# The base RTL misses setup by about 4 ns, far beyond what sizing and buffering can win, so setup repair
# is capped at setup_repair_iterations moves a stage to let the base reach GDS. Hold repair is not capped.
set setup_margin 0.0
set hold_margin 0.05
set setup_repair_iterations 200

# global routing
# No capacity is taken off any layer. With 0.45, 0.35, 0.1 and 0.1 on met1 to met4 the placed design
# came to 42% usage and 5,512 overflow after three rip-up rounds, with 0.2, 0.2, 0.1 and 0.1 to 512,
# and with none to 112, nearly all of it in gcells that a macro edge covers.
set routing_adjustments {}
# In run base-4 every gcell but one left over capacity lay along or just inside the north edge of u_bank0,
# which covered 2.45 um of its 6.9 um gcell row; in an earlier run, 22 gcells along u_table, which covered
# 1.43 um. Moving the gcell grid with -grid_origin changed nothing. A macro edge that reaches only 0.8 um into a gcell row routed clean in another sky130 block
# with these SRAMs ('signoff help closing', sky130hd at size). The floorplan therefore moves each macro away
# from the core edge, a row at a time, until the edge that faces the logic covers 0.4 to 0.9 um of its
# row. The gcells are 15 met2 pitches, from the die's origin. In run base-5 the north edges of u_table
# (1.03 um into its row) and u_surv1 (1.13 um) held all 70 gcells over capacity, while edges at 0.59,
# 0.69, 0.83 and 1.09 um (the last a south edge) held none, so the window closes at 0.9 um.
set gcell_size 6.9
set gcell_edge_low 0.4
set gcell_edge_high 0.9
set min_edge_strip 20.0
# Overflow of one wire in a gcell that a macro edge crosses is let through to the detailed router, which
# reaches those pins on its own tracks, up to macro_edge_overflow gcells. Any other overflow stops the
# stage.
set macro_edge_overflow 40
set congestion_iterations 100
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30

# detailed routing
set route_antenna_rounds 3

# timing ECO on the routed database (flow/eco.tcl)
set eco_setup_iterations 1000

# fill
# Decap cells of the kit have only the met1 rails in metal, the same shapes as the grid's followpins, so
# they are placed after routing together with the fill.
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# extraction, one rule set per corner as sign-off uses them
set rcx_rules(slow) $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast) $pdk/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set corner_name(slow) $slow_corner
set corner_name(fast) $fast_corner
