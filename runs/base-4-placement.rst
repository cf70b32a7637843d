Base run 4: placement of the pipelined RTL
==========================================

The RTL of commit 35b37ad adds the second trellis change to the RTL of run
base-3. The phase errors of the two candidates that can still win are
multiplied in cycles 5 and 6, when the multipliers are otherwise idle, and the
proportional step is formed in cycle 7, so cycle 0 is one 16-bit add ahead of
the lookups. The correlations are stored as radix-4 Booth digits and the 32
products come from a hand-written Booth array (``trl_multiplier``) with a
kept Sklansky final add. The placement of base-3's RTL was stopped in global
placement once this change was ready, so base-3 has only its synthesis
record.

``make place`` took 102 minutes, 94 of them in timing-driven global
placement, whose two repair rounds each buffered about 120,000 nets. That is
three times run base-2, for 28% more cells.

.. image:: base-4-placement.png

.. list-table:: Base-2 against base-4
   :header-rows: 1

   * - item
     - base-2 (99d7c1f)
     - base-4 (35b37ad)
   * - cells after synthesis
     - 94,900
     - 121,338
   * - synthesized area (um2)
     - 917,276
     - 1,126,917
   * - die (um)
     - 2,528.16 x 1,944.80
     - 2,746.66 x 2,113.44
   * - standard-cell area after placement (um2)
     - 1,347,018
     - 1,622,094
   * - utilization after placement
     - 43.1%
     - 40.5%
   * - setup WNS / TNS on ``clk``, ss (ns)
     - -3.961 / -2,427.2
     - +0.344 / 0
   * - setup WNS on ``hclk``, ss (ns)
     - +7.098
     - +7.038
   * - hold WNS ``clk`` / ``hclk``, ff (ns)
     - +0.124 / +0.131
     - +0.122 / +0.125

Setup now meets at placement with ideal clocks. The worst path runs from
``u_trl.theta[41]`` through eight ``clkbuf_1`` wire buffers (1.5 ns) to the
cycle-0 lookup and ends in ``u_trl.table_operand[195]``, 10.86 ns against
11.21 ns required. The wire buffers show that the theta registers sit far from
the lookups that read them.

The floorplan check fails on utilization alone, 40.5% against 44%. The
outline still comes from the synthesized area times a growth of 1.50, and
the placed area of this netlist is only 1.44 times its synthesized area. The
outline is fixed from the routed area at RTL freeze. All other items pass:
seven ``clk`` chains of 2,268 or 2,269 flops and one ``hclk`` chain of 92, with
15,970 scan flops. `signoff run --early` on this database is recorded in the
table of runs.

The placed database still has 73 pins over the 0.5 ns slew limit, the worst
at 1.02 ns, on nets where repair found no buffering that meets the rules
(RSZ-2005). The clock tree stage repairs slew again.
