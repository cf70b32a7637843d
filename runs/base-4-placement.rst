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
15,970 scan flops. ``signoff run --early`` on this database passes lock,
placement (taps on 158,789 of 158,789 cells), exceptions, constrained and sdc.

The placed database still has 73 pins over the 0.5 ns slew limit, the worst
at 1.02 ns, on nets where repair found no buffering that meets the rules
(RSZ-2005). The clock tree stage repairs slew again.

Clock tree
----------

``make handoff`` then built the trees (``flow/cts.tcl``, 10 minutes). With
the propagated clocks the setup WNS fell to -0.603 ns (15 endpoints) and hold
at the fast corner to -0.416 ns (754 endpoints). Setup repair, capped at 200
moves, and hold repair brought both back:

.. list-table:: After the clock tree, placement parasitics
   :header-rows: 1

   * - item
     - value
   * - setup WNS / TNS ``clk``, ss
     - +0.027 ns / 0
   * - setup WNS ``hclk``, ss
     - +6.992 ns
   * - hold WNS ``clk`` / ``hclk``, ff (0.05 ns margin counted in repair)
     - +0.043 ns / +0.099 ns
   * - standard-cell area
     - 1,695,680 um2
   * - ``clk`` insertion at the registers, ss
     - 3.426 to 5.115 ns, mean 4.329, skew 1.689 ns
   * - ``clk`` insertion at the registers, ff
     - 1.329 to 1.991 ns, skew 0.662 ns
   * - ``hclk`` skew, ss / ff
     - 0.005 / 0.003 ns
   * - each SRAM against its 32 capture flops, ss
     - macro clock 0.02 to 0.08 ns later than the flops, 0.27 ns for ``u_trb.u_surv2``

Nearly all of the ``clk`` skew is inside the trellis (1.675 ns over its 5,519
registers): the branches behind its clock gates are not balanced against the
ungated ones. Setup still meets, so the skew is left for now and listed in
the README.

Outline computed for the freeze
-------------------------------

``scripts/outline.tcl`` on the
database after the clock tree gave the outline for 44% utilization, and the
floorplan rounds it to rows and sites:

.. code-block:: text

   standard cells 1695680 um2, macros 1616466 um2, keep-out in the core 84100 um2
   die 2710.14 x 2084.72 um for 44% utilization (before rounding to rows and sites)
   die 2710.32 x 2086.24 um, core 10.12 10.88 2700.20 2075.36

The die is 2,710.32 x 2,086.24 um (5,654,378 um2), against 2,746.66 x
2,113.44 um in this run. The floorplan script placed the seven macros and the
pins in it with the same channels (61.6 and 62.2 um) and edge margins. No run
was placed in it. The outline was withdrawn, with the freeze of this RTL,
once ``signoff run --only size`` on this run's placed database failed:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 18 s
           fail cells: 1.2096e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned

Commit 69b3a9b takes the trellis from 72,431 to about 62,700 cells after
synthesis (shared path registers, Booth rows without sign extension, ``keep``
only on the adder nets whose timing needs it, no second copy of the
candidate-3 error, the predecessor metric chosen in the path-sum cycle). It
passes the trellis unit bench and the top-level testbench, and its worst
trellis endpoint in a unit estimate before placement is +1.68 ns, against
+1.88 ns for this run's RTL. It has not been placed.


Global routing
--------------

The first global route of the database after the clock tree took 15.5 to
16.5 minutes in each attempt and left one wire of overflow in 4 gcells along
macro edges, which the stage lets through:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1158702        412555           35.60%             0 /  0 /  0
   met2           1187734        382513           32.21%             0 /  1 /  4
   met3            839128        153712           18.32%             3 /  0 / 21
   met4            590911         58850            9.96%             0 /  1 /  3
   global routing: 4 gcells with one wire over capacity along macro edges

On global-route parasitics, setup at ss is -0.592 ns (TNS -5.25 ns, 31
endpoints) and hold at ff +0.042 ns, against +0.027 ns and +0.043 ns on
placement parasitics after the tree.

The stage failed to finish twice:

- With repair on the routed parasitics, hold repair added 11 buffers and
  resized 126 cells, and then the router kept running incremental updates
  (``Maximum degree: 337`` again and again) for over 25 minutes without
  reaching legalization. The stage was stopped, and its timing repair was
  moved to an ECO stage on the routed database (``flow/eco.tcl``).
- Without that repair, ``repair_antennas`` (ratio margin 30%) inserted 5,879
  diodes and the router then rerouted incrementally for about 45 minutes and
  stopped with ``[ERROR GRT-0232] Routing congestion too high``. The
  incremental route does not let overflow through as the stage's own check
  does, and the first route had left single wires over capacity at four
  macro-edge gcells.

Since commit a2f795f the stage skips antenna repair when any gcell is over
capacity, and leaves it to the antenna rounds of detailed routing. With that
change the stage finished (16.4 minutes of router time) with the same four
gcells and the same timing as above, and saved its database.

Detailed routing
----------------

The first start of ``flow/route.tcl`` stopped at once with DRT-0509: the
router no longer takes ``-bottom_routing_layer`` and ``-top_routing_layer``.
The layers already come from ``set_routing_layers`` when the stage opens, so
the options were dropped (commit 3b393f3) and the route was started again on
8 threads. It had not finished when this record was written.
