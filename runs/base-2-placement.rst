Base run 2: first placement
===========================

The netlist of run base-1 (RTL of commit 8cdeda0, ``EQ_TAPS`` = 12) went
through ``make place``: floorplan, scan flops, taps, power grid, global
placement with timing, chain stitching and detailed placement. The die is
2,528.16 x 1,944.80 um, sized from the synthesized area for 44% utilization
before buffering. Placement legalized all 149,486 instances with no failure.

.. image:: base-2-placement.png

.. list-table:: Timing after detailed placement (build/flow/reports/7_place.slack.txt)
   :header-rows: 1

   * - corner
     - clock
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - ss_100C_1v60, setup
     - ``clk``
     - -3.593
     - -3,753.9
     - 2,402
   * - ss_100C_1v60, setup
     - ``hclk``
     - 7.11
     - 0
     - 0
   * - ff_n40C_1v95, hold
     - ``clk``
     - 0.096
     - 0
     - 0
   * - ff_n40C_1v95, hold
     - ``hclk``
     - 0.115
     - 0
     - 0

The worst paths start at ``u_bmp.out_first`` and end in the trellis's table
registers (``u_trl.table_value``). The flag reaches the cycle-0 loop filter
of all 16 survivors directly, so the net is buffered through six levels,
and the filter's add then runs as a ripple of ``a21o`` cells before the
cos/sin lookup. The arrival is 14.83 ns against 11.70 ns. The fix belongs in
the RTL: register the first-step flag per survivor a cycle earlier, as the
trellis already does for the parity, and write the add so that synthesis
maps it to the prefix adder.

The placed utilization is 51.5% against the planned 44%, because repair and
the scan flops added area after the outline was sized. The outline is fixed
at RTL freeze from the routed standard-cell area. The floorplan check
(``scripts/check_floorplan.tcl``) fails on that figure and on the chains:
only chains 0 to 2 and 7 are stitched, holding 2,110 of the 13,890 scan
flops. ``scan_en`` is still unbuffered (a slew of 447 ns at its loads), which
the clock-tree stage is to buffer.

Not run: clock tree, routing, and every sign-off check after ``bench``. The
branch-metric, table-cache and trellis reductions of commits ff2d201 and
39ad93f came after this netlist and are not in it.
