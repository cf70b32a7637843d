Base run 5: the frozen RTL in its outline
=========================================

Run base-5 is the first run of the RTL of commit 69b3a9b (the RTL freeze) in
the outline of commit 2581def, 2,627.06 x 2,020.96 um (die area
5,309,190 um2). The outline was not computed from a routed area, since no run
has routed yet. It comes from the growth that this netlist showed in its CI
placement in the old outline (40.7% there, 1.39 times its synthesized area
after placement), plus the clock tree (4.5%) and the antenna diodes (0.9%) that
run base-4 added, rounded up to 1.46. The floorplan moves each macro from the
core edge, a row at a time, until its edge that faces the logic covers 0.4 to
1.2 um of its 6.9 um gcell row, and a macro that leaves the core edge leaves
at least 20 um to it (a strip of 7.6 um above ``u_gram`` stopped the grid's
channel repair with PDN-0179).

.. image:: base-5-placement.png

Placement and clock tree
------------------------

``make place`` took 49 minutes (44 in global placement), ``make cts`` 12.

.. list-table::
   :header-rows: 1

   * - item
     - after placement (ideal clocks)
     - after the clock tree (propagated)
   * - cells after synthesis / synthesized area
     - 112,172 / 1,041,571 um2 (yosys)
     -
   * - standard-cell area, taps and tree included
     - 1,464,749 um2
     - 1,531,066 um2
   * - setup WNS ``clk`` / ``hclk``, ss (ns)
     - +0.817 / +7.080
     - +0.324 / +7.037
   * - hold WNS ``clk`` / ``hclk``, ff (ns)
     - +0.099 / +0.127
     - +0.046 / +0.102
   * - ``clk`` insertion and skew at the registers, ss
     -
     - 3.206 to 4.500 ns, skew 1.294 ns (all of it inside ``u_trl``)
   * - ``clk`` skew, ff
     -
     - 0.514 ns

Before hold repair the tree left hold at -0.276 ns on 584 ``clk`` endpoints
at ff; repair, with ``scan_en`` free so that the shift paths are repaired too,
put in 911 delay cells.

``make check`` on the database after the clock tree first failed on chains 0
to 6: its chain walk followed only ``buf`` and ``clkbuf`` cells, and hold
repair had put ``dlygate`` cells into the shift paths (``scan_in[0]`` now
drives ``hold68571``, a ``dlygate4sd3_1``). The walk now follows the delay
cells too (commit d936cc4), and the check passes:

.. code-block:: text

   ok   utilization 43.6%, planned 44%
   ok   clk chains balanced, 2088 2088 2088 2088 2088 2087 2087
   ok   chain 7: 92 flops on hclk, ends at scan_out[7]
   ok   14706 of 14706 scan flops in chains
   all checks passed

``signoff run --early`` on the placed database passes lock, constrained
(19 of 19), exceptions, sdc (21 of 21) and placement (taps on 142,080 of
142,080 cells). ``signoff run --only size`` on the database after the clock
tree passes the cell count, 111,996 cells against at most 114,000, buffers and
ties aside (115,933 synthesized cells in all). The diodes and ECO cells of
routing are not in that count yet.

The electrical report after the tree still lists 53 pins over the 0.5 ns slew
limit: the ``clk`` port (1.01 ns) and the first tree buffers behind it, two
nets of 1.00 to 1.02 ns inside trellis adders, and about ten up to 0.76 ns.

Global routing
--------------

The global route took 12 minutes of router time and left 70 gcells over
capacity, 84 units in all (met1 5, met2 57, met3 15, met4 7), so the stage
stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1009014        378880           37.55%             1 /  1 /  5
   met2           1035386        352782           34.07%             0 /  2 / 57
   met3            735613        157000           21.34%             1 /  1 / 15
   met4            515497         63231           12.27%             0 /  1 /  7
   Error: groute.tcl, 62 global routing overflow of 2 at (2304.6000, 897.0000), not a single wire at a macro edge

The congestion report places all 70 gcells in two gcell rows: 43 at
y = 890.1 to 903.9 um along the north edge of ``u_surv1`` (898.13 um, 1.13 um
into the row at 897.0 um) and 27 at y = 434.7 um along the north edges of
``u_table`` and ``u_surv0`` (435.73 um, 1.03 um into the row). The other
macro edges facing the logic lie 0.59 (``u_bank0``), 0.69 (``u_gram``, south),
0.83 (``u_bank1``) and 1.09 um (``u_surv2``, south) into their rows, and none
of their gcells is over capacity. Base-4 had routed an edge at 0.8 um and
overflowed at 2.45 um. The window therefore closes at 0.9 um (commit
4008b8e), and run base-6 places the same netlist with ``u_table`` and
``u_surv0`` at 449.33 um (0.83 um into the row), ``u_surv1`` at 925.33 um
(0.73) and ``u_surv2``'s south edge at 1,572.31 um (0.89).

Base-5 has no routed database. Its placed and clock-tree databases stay in
the build folder of this run only.

``scripts/scan_shift_check.sh`` on the database after the clock tree shifts
a pattern intact through all eight chains (2,088 flops in chains 0 to 4,
2,087 in chains 5 and 6, 92 in chain 7), with hold repair's delay cells in
the shift paths.
