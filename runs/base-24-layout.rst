Base-24 and final-11: both revisions laid out again with the mends
====================================================================

The mends of 51eb29a (table cache, SRAM write enables, SRAM check derate,
``runs/cache-reload-and-reset-writes.rst``) change the RTL of both revisions
and the constraints of both modes, so both layouts were built again from
empty builds: base-24 with ``make THREADS=6 handoff`` and final-11 with
``make THREADS=6 final_flow`` in one checkout of fc3a63d, side by side on 15
cores, with the flow unchanged since f53c5e1. No layout from an earlier
machine was left to repair by an ECO.

Stages
------

Setup at ss and hold at ff are the flow's own figures after each stage
(placement parasitics up to the tree, the global route's after it).

.. list-table::
   :header-rows: 1

   * - stage
     - base-24
     - final-11
   * - global placement (time)
     - 86 minutes
     - 107 minutes
   * - placement stage
     - -0.094 ns (TNS -0.097), hold +0.129 ns
     - -0.327 ns (1 endpoint), hold +0.147 ns
   * - clock tree
     - -0.296 ns (TNS -5.95), hold -0.049 ns (46 endpoints)
     - -0.616 ns (TNS -11.8), hold -0.029 ns (3)
   * - utilization with the tree (``scripts/check_floorplan.tcl``)
     - 43.5%, every item passes
     - 45.7%, every item passes
   * - first global route
     - no overflow, -1.744 ns (TNS -658), hold -0.099 ns
     - no overflow, -1.516 ns (TNS -505), hold -0.100 ns
   * - sizing on its parasitics
     - 2,088 cells resized, 460 pin swaps
     - 2,203 cells resized
   * - second global route
     - no overflow, -0.838 ns (TNS -52.7, 335 endpoints), hold -0.099 ns
       (176)
     - no overflow, -1.303 ns (TNS -44.4, 290 endpoints), hold -0.102 ns (74)
   * - antenna violations on the global route (left to the ECO stage)
     - 1,688 nets
     - 1,538 nets

The clock stage reports the same budget misses as base-21 and final-8. For
base-24, ``clk`` skew is 0.746 ns at ss and 0.257 ns at ff against 0.50 and
0.18 ns, and the latest register is at 4.406 ns against 3.0 ns. For
final-11 the figures are 0.887, 0.269 and 4.624 ns. Every SRAM clock pin is
within the derated lag budget of 0.62 ns at ss and 0.19 ns at ff (worst
0.421 and 0.144 ns in base-24 and 0.514 and 0.167 ns in final-11, each at
``u_est.u_gram`` behind its earliest input register).

Base-24's global route is 1.4 ns better after the sizing than base-23's
(-2.227 ns). The two differ in netlist (the mends) and in placement, and the
cause was not isolated.

``runs/base-24-global-route.png`` and ``runs/final-11-global-route.png`` show
the two global-routed placements.

Detailed routing
----------------

Both routes started from their global routes with the stage of f53c5e1 (the
router's whole schedule in one call, a snapshot after every iteration).

.. list-table::
   :header-rows: 1

   * - iteration
     - base-24
     - final-11
   * - 0
     - 132,183 (61 minutes)
     - 122,637 (53 minutes)

Base-23's route had 131,674 after its iteration 0. Iteration 1 of both was
about a fifth done, at 8 to 10 minutes for each tenth, when the session
ended, so both were stopped with their snapshots after iteration 0 kept.
Neither layout has reached the ECO stage, its antenna rounds or sign-off,
so the setup and hold misses above are on global-route parasitics only.

Not run: the ECO stage, the final database, GDS, extraction, the corners'
views, ``signoff run`` on either layout, and the own checks after the tree.
