# Clock tree

# Leaf clusters of about 20 flops within 60 um keep each leaf net short on met3 and met4.
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
set macro_clock_pin clk0
set trellis_registers u_trl.*
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_16

# The clock gates get a tree of their own with up to 16 gates a leaf (6 leaves). With the tree builder's
# own 4 a leaf (23 leaves), feeding the late gates from higher up had not settled after five rounds
# (trial ct-13); with 16, one round of 12 feeds did (ct-12).
set cts_gate_cluster_size 16

# A last-level branch buffer drives at most this load (pF), about six leaves, 0.15 ns of slew at ss.
set cts_branch_load 0.080
set cts_macro_buffer sky130_fd_sc_hd__clkbuf_4

# Gated branches are balanced at ff, where the skew budget is tightest, and padded with the smallest
# clock buffer, about 0.075 ns there. A gate is fed from higher up only when it is later than its target
# by more than the tolerance (ns at ff). A late gate's feed climbs at least one level a round until it
# hangs at the top, where it stays; u_trl's operand gate in run final-2 reached the top and, before that
# rule, was moved again in every round until the stage stopped. More pads than cts_max_pads on one gate,
# or more rounds of feeds than cts_max_feed_rounds, stop the stage.
set cts_balance_corner fast
set cts_pad_buffer sky130_fd_sc_hd__clkbuf_1
set cts_feed_buffer sky130_fd_sc_hd__clkbuf_4
# A feed takes the first cell whose load limit (pF) its load is within, or the last one. At ss a clkbuf_4
# drove 0.184 pF with 0.85 ns of slew and a clkbuf_16 0.329 pF with 0.51 ns in base-14's tree.
set cts_feed_sizes {0.06 sky130_fd_sc_hd__clkbuf_4 0.15 sky130_fd_sc_hd__clkbuf_8 1.0 sky130_fd_sc_hd__clkbuf_16}
set cts_balance_tolerance 0.04
set cts_max_pads 12
set cts_max_feed_rounds 10

# Clock budgets (ns): skew and the latest register's latency by clock and corner, and how late an SRAM's
# clock pin may be after its capture flops and after the earliest register that drives its inputs.
set clock_budget {
    clk  {slow {skew 0.50 insertion 3.0} fast {skew 0.18 insertion 1.8}}
    hclk {slow {skew 0.60 insertion 6.0} fast {skew 0.18 insertion 1.8}}
}
set sram_lag_budget {slow 0.62 fast 0.19}
