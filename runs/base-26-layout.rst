Base-26 and final-12: both revisions laid out again from empty builds
=====================================================================

The build cache that held base-24's and final-11's routes and snapshots
(``runs/base-24-layout.rst``) did not come back with the next machine, so
both revisions were laid out again from empty builds in one checkout:
base-26 with ``make THREADS=8 handoff`` and final-12 with ``make THREADS=6
final_flow``, side by side on 15 cores, started at 46170bf. That flow is
base-25's, with free sites beside pin-dense cells from the re-spread's
legalization on (22f2bff, ``runs/base-25-trials.rst``), and the ECO stage
of 276fe30 and 8e54c01. The checkout was moved to a7ae718 before either run
reached its ECO stage; a7ae718 changes only the ECO stage's files
(``flow/eco.tcl``, ``flow/eco_common.tcl``, ``flow/settings/eco.tcl``),
which were copied into the final revision's sources as well. The RTL and
constraints are those of base-24 and final-11 (the mends of 51eb29a).

Stages
------

Setup at ss and hold at ff are the flow's own figures after each stage
(placement parasitics up to the tree, the global route's after it). Times
are wall-clock times of this machine.

.. list-table::
   :header-rows: 1

   * - stage
     - base-26
     - final-12
   * - synthesis to power grid
     - 3 minutes
     - 3 minutes
   * - global placement
     - 67 minutes
     - 83 minutes
   * - placement stage
     - 29 minutes; -0.126 ns (TNS -0.364, 6 endpoints), hold +0.126 ns
     - 33 minutes; -0.224 ns (TNS -0.373, 2 endpoints), hold +0.074 ns
   * - clock tree
     - 12 minutes; -0.364 ns (TNS -19.2, 138 endpoints), hold -0.042 ns
       (33 endpoints)
     - 11 minutes; -0.230 ns (TNS -6.54, 99 endpoints), hold -0.052 ns
       (16 endpoints)
   * - utilization with the tree (``scripts/check_floorplan.tcl``)
     - 43.7%, every item passes
     - 45.8%, every item passes
   * - first global route
     - no overflow, -1.566 ns (TNS -523), hold -0.094 ns
     - no overflow, -1.699 ns (TNS -597), hold -0.133 ns
   * - sizing on its parasitics
     - 2,015 cells resized, 445 pin swaps
     - 2,367 cells resized, 622 pin swaps
   * - second global route
     - 23 minutes for both routes and the sizing; no overflow, -0.256 ns
       (TNS -17.8, 234 endpoints), hold -0.094 ns (179 endpoints)
     - 27 minutes; no overflow, -0.670 ns (TNS -40.7, 305 endpoints),
       hold -0.130 ns (41 endpoints)
   * - antenna violations on the global route (left to the ECO stage)
     - 1,715 nets
     - 1,510 nets

Base-24 and base-25 had -0.838 and -0.593 ns on their second global routes,
final-11 -1.303 ns. The clock stage reports the budget misses of the
earlier runs: ``clk`` skew 1.019 ns at ss and 0.395 ns at ff against 0.50
and 0.18, latest register 4.874 ns against 3.0 (base-24: 0.746, 0.257,
4.406); final-12 0.991, 0.297 and 4.636 ns.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - base-26
     - final-12
   * - 0
     - 107,291 (14 minutes)
     -
