Base run 6: the macro edges at 0.73 to 0.89 um
==============================================

Run base-6 places the RTL of the freeze (69b3a9b) in the same outline as
base-5, with the floorplan rule of commit 4008b8e: each macro edge that faces
the logic covers 0.4 to 0.9 um of its 6.9 um gcell row. ``u_table`` and
``u_surv0`` moved up to 449.33 um (0.83 um into the row), ``u_surv1`` to
925.33 um (0.73) and the south edge of ``u_surv2`` to 1,572.31 um (0.89).

.. list-table::
   :header-rows: 1

   * - item
     - after placement (ideal clocks)
     - after the clock tree (propagated)
   * - setup WNS ``clk`` / ``hclk``, ss (ns)
     - +0.406 / +7.152
     - +0.127 / +7.104
   * - hold WNS ``clk`` / ``hclk``, ff (ns)
     - +0.094 / +0.127
     - +0.043 / +0.099
   * - ``clk`` insertion and skew at the registers, ss
     -
     - 3.218 to 4.618 ns, skew 1.399 ns
   * - utilization (``make check``, all items pass)
     -
     - 43.6%

Hold repair after the tree put in 939 delay cells for 981 endpoints.

Global routing
--------------

The global route (10 minutes of router time) left 60 gcells over capacity,
66 units in all, and the stage stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1009393        378830           37.53%             1 /  1 / 13
   met2           1036376        357458           34.49%             0 /  1 / 40
   met3            735666        151728           20.62%             1 /  0 /  9
   met4            515974         63704           12.35%             0 /  1 /  4
   Error: groute.tcl, 62 global routing overflow of 1 at (1173.0000, 379.5000), not a single wire at a macro edge

The edges of ``u_surv0``, ``u_surv1`` and ``u_surv2`` that had overflowed in
base-5 now hold none, and neither do the edges of ``u_bank0``, ``u_bank1``
and ``u_gram``. Every gcell over capacity lies at ``u_table``:

- 35 in the gcell row of its pins (y = 448.5 to 455.4 um, the macro's top
  0.83 um in its bottom), nearly all vertical congestion with a capacity of
  0 to 4 tracks to the row above; their wires are the table's ``dout0`` and
  ``din0`` nets;
- at the mouth of the 61.6 um channel between ``u_bank1`` and ``u_table``
  (5 gcells at x = 752 to 780 um, y = 434.7 to 448.5 um);
- 20 gcells inside the macro's outline, at y = 379.5 um and x = 1,159 um,
  where two nets, ``net63640`` and ``net63635``, cross it. They run from
  repair buffers in the space east of the table (1,307.78, 141.44 and
  1,358.84, 195.84 um) to ``din0[10]`` and ``din0[11]`` on its top edge and
  to buffers just above it, and the router found no cheaper way round.

``u_surv0`` has the same master, orientation and edge position as the table
and routed clean, so the sliver alone does not explain the table's row; its
pins carry both the bus's write data and the matched filter's read data, and
the placer packs ``u_mf`` right above it.

Run base-7 therefore keeps the rest of each pin row free of cells (a
placement blockage from the macro's edge to the next gcell boundary) and
lets only buffers into the channels between neighbouring macros (soft
blockages over the ``u_bank1``/``u_table``, ``u_gram``/``u_surv2`` and
``u_surv0``/``u_surv1`` channels).
