Base run 2: placement after the area reductions
===============================================

The RTL of commit 99d7c1f, with the symmetric branch metrics and table cache
and the restructured trellis, went through ``make place`` with the changes
that run base-1 called for: nets with hundreds of loads buffered by gain
before global placement, and the outline derived with a growth factor of
1.50. The whole placement flow took 29.5 minutes, against 106 minutes for
global placement alone in run base-1.

.. image:: base-2-placement.png

.. list-table:: Base-1 against base-2
   :header-rows: 1

   * - item
     - base-1 (8cdeda0)
     - base-2 (99d7c1f)
   * - cells after synthesis
     - 108,749
     - 94,900
   * - synthesized area (um2)
     - 1,004,085
     - 917,276
   * - die (um)
     - 2,455.94 x 1,890.40
     - 2,528.16 x 1,944.80
   * - utilization after placement
     - 51.5%
     - 43.1%
   * - setup WNS / TNS on ``clk``, ss (ns)
     - -3.593 / -3,753.9
     - -3.961 / -2,427.2
   * - failing ``clk`` endpoints
     - 2,402
     - 2,030
   * - setup WNS on ``hclk``, ss (ns)
     - +7.110
     - +7.098
   * - hold WNS ``clk`` / ``hclk``, ff (ns)
     - +0.096 / +0.115
     - +0.124 / +0.131
   * - floorplan and scan check
     - utilization fails
     - all items pass

The chains are 1,767 or 1,768 ``clk`` flops each and 92 ``hclk`` flops, each
ending at its ``scan_out``.

The total negative slack fell by a third, but the worst path moved and got
worse. It now starts at ``u_trl.correlative_select``, the registered entry
select that the trellis restructure introduced, runs through the 16-way
multiplexer of ``in_c`` straight into a shared multiplier and ends in the
product registers (``u_trl.product_imag``): 15.17 ns of arrival against
11.21 ns required. The select and the multiplier now share one cycle, so the
fix is to register the selected correlation one cycle ahead of the
multiplier, which the trellis schedule has room for because the select is
known a cycle early. The path of run base-1 (the first-step flag into the
cycle-0 loop filter) still needs its own fix.

Where the other failing endpoints are, from ``find_timing_paths`` on the
placed database: 1,132 in the trellis (562 of them start in ``u_bmp``, its
correlation outputs), 521 inside ``u_bmp``, 302 inside ``u_est`` and 75
inside ``u_mf``. After repair a few nets still miss the 0.5 ns slew limit by
up to 20 ps, because legalization moved their cells; the clock tree stage
repairs again.

Global routing of the placed database (``global_route -allow_congestion``,
met1 to met4, 6.5 minutes) finds little congestion:

.. list-table:: Global routing estimate
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - met1
     - 33.3%
     - 0
   * - met2
     - 32.6%
     - 14
   * - met3
     - 19.1%
     - 0
   * - met4
     - 11.3%
     - 1
   * - total
     - 26.5%, 7.57 m of wire
     - 15

In run base-1 the same estimate gave 32.2% and an overflow of 84, all of it
in single gcells along the top edges of ``u_table`` and ``u_bank1``, where
the macro edge leaves the gcell no capacity. The larger outline of base-2
took most of that away.

Not run: clock tree, routing and the sign-off checks after placement.
