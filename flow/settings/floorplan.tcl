# Floorplan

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

# Rows shorter than this are cut away, since they would get no tap.
set tap_row_width 14.0

# macro edges against the global-routing grid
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
