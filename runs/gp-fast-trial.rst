Trial gp-fast: global placement without timing
==============================================

Global placement takes about 50 minutes of a run from an empty build, and
45 of them are the two timing-driven repair passes inside it, which use one
core. CI builds through global placement, so its time follows. This trial,
in a scratch copy of the flow at 641410a (base-11's synthesis and floorplan,
2 threads), dropped ``-timing_driven`` from ``global_placement`` and kept
everything else.

.. list-table::
   :header-rows: 1

   * - stage
     - base-11/base-12 (timing-driven)
     - gp-fast
   * - global placement time
     - about 50 min
     - 2.5 min
   * - detailed placement time
     - 5 min
     - 19 min (repair_design has more to do)
   * - setup WNS after global placement
     - +0.426 ns
     - -4.768 ns (305 endpoints), before any repair
   * - setup WNS after detailed placement
     - +0.429 ns
     - -0.542 ns (59 endpoints)
   * - setup and hold after the clock tree
     - +0.030 / +0.038 ns
     - +0.020 / +0.045 ns
   * - clock budgets
     - met (0.386 ns ss, 0.158 ns ff)
     - missed (0.655 ns ss, 0.230 ns ff)
   * - global routing
     - 0 overflow, 45.4% usage, 28 extra iterations
     - 262 overflow (3 H, 3 V at worst), 50.8% usage, 100 extra iterations

The repair after the tree recovered setup, but the placement that it starts
from is harder to route: global routing overflowed, with 5 more points of
usage, and the clock tree missed its skew budget. Global placement therefore
stays timing-driven, and CI stays over its 20-minute aim with it.
