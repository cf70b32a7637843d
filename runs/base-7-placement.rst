Base run 7: pin rows kept free, channels for buffers only
=========================================================

Run base-7 places the RTL of the freeze (69b3a9b) in the same outline and
macro positions as run base-6, with two changes to the floorplan, both from
base-6's congestion report:

- The rows are cut back from the macros in y to the next gcell boundary
  beyond each pin edge (6.0 to 6.3 um; ``cut_rows -halo_width_y``), so the
  gcell row that holds a macro's pins holds no cells (commit 4e029c7). The
  first start put a placement blockage there instead, and placement stopped
  with DPL-0033 at ``check_placement``, since the taps of the rows under the
  blockage overlapped it.
- The channels between ``u_bank1`` and ``u_table``, ``u_gram`` and
  ``u_surv2``, and ``u_surv0`` and ``u_surv1`` are soft placement blockages,
  which take only buffers.

.. image:: base-7-placement.png

The picture shows the database after the clock tree; the soft channel
blockages are drawn in red, like the keep-out.

.. list-table::
   :header-rows: 1

   * - item
     - after placement (ideal clocks)
     - after the clock tree (propagated)
     - global routing
   * - setup WNS ``clk`` / ``hclk``, ss (ns)
     - +0.546 / +7.075
     - +0.191 / +7.027
     - -0.209 (TNS -0.597, 9 endpoints) / +6.989
   * - hold WNS ``clk`` / ``hclk``, ff (ns)
     - +0.099 / +0.136
     - +0.041 / +0.103
     - +0.041 / +0.106
   * - ``clk`` insertion and skew at the registers, ss
     -
     - 3.171 to 4.514 ns, skew 1.343 ns
     -
   * - utilization (``make check``, all items pass)
     -
     - 43.6%
     -

Hold repair after the tree put in 975 delay cells for 991 endpoints.

Global routing
--------------

The global route has no overflow on any layer, and the router took 2 minutes
19 seconds, against 10 to 16 minutes in runs base-4 to base-6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1014178        392281           38.68%             0 /  0 /  0
   met2           1036631        345606           33.34%             0 /  0 /  0
   met3            735948        149182           20.27%             0 /  0 /  0
   met4            516112         60390           11.70%             0 /  0 /  0
   Total          3302869        947459           28.69%             0 /  0 /  0

On global-route parasitics setup is -0.171 ns at ss (5 endpoints) before
antenna repair and -0.209 ns (9 endpoints, TNS -0.597 ns) after it; the
worst path runs from ``u_trl.path[222]`` to ``u_trl.c_two[73]``. Hold stays
at +0.041 ns. These misses are left to the ECO stage on extracted parasitics.

With no overflow the stage repaired antennas (ratio margin 30%, five
iterations): 8,941 diodes and 1,777 jumpers went in, and the check after the
repair still names 4 nets. The route stage's antenna rounds take those.

Detailed routing of this database (``make handoff``) started at once; it
had not finished when this record was written.
