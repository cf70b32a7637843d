Base-25: room beside pin-dense cells
====================================

Base-24's detailed route needed 2 hours 40 minutes at 6 threads for its
iteration 3 alone, and its violations lie where the signal pins are densest
(``runs/base-24-layout.rst``, 128 to 312 of the router's DRC entries in each
100 um square above 0.2 pins per um2, against 30 to 60 at 0.125 to 0.175 and
the same cell density). The squares above 0.2 pins per um2 are filled mostly
by nand2_1, nor2_1, o21ai_0 and a21oi_1, which carry 0.8 signal pins per um2
of their own area. The router reaches a pin of such a cell from met1 through
the cell's own li1, so two of them side by side leave it few access points.

Change
------

In the place stage, from the legalization after the re-spread on, every
master with 0.6 signal pins per um2 or more keeps one free site to its right
(``set_placement_padding -masters ... -right 1``). The masters are found by
query from the libraries: 30 of them (the small nand, nor, and-or-invert and
or-and-invert cells, and3_1, or3_1, or4_1), with 49,486 instances in the
stitched database. The padding is not cell area, so utilization does not
change.

Base-25 starts from base-24's stitched database (the same synthesis and
global placement, reused from base-24's build since the flow's inputs up to
stitching are the same; ``design.json`` differs only in the bench's list of
runs) and runs the place stage at 3 threads, then the tree and global
routing at 8 threads. The change is 22f2bff, merged into main at 5d40404;
base-24 and final-11 ran the flow of fc3a63d without it.

.. list-table::
   :header-rows: 1

   * - after
     - base-24
     - base-25
   * - legalization after the re-spread (HPWL)
     - 5.743 m
     - 5.767 m
   * - place stage, setup at ss
     - -0.094 ns (TNS -0.097)
     - +0.013 ns
   * - tree, setup at ss
     - -0.296 ns (TNS -5.95, 76 endpoints)
     - -0.254 ns (TNS -6.94, 79 endpoints)
   * - tree, hold at ff
     - -0.049 ns
     - -0.049 ns
   * - utilization with the tree
     - 43.5%
     - 43.5%
   * - ``clk`` skew at ss and ff, latest register
     - 0.746, 0.257, 4.406 ns
     - 0.746, 0.254, 4.406 ns

The padding costs 0.4% of wire before the setup repair and no timing at this
stage; ``scripts/check_floorplan.tcl`` passes on base-25's tree database.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - global route
     - base-24
     - base-25
   * - first, setup at ss
     - -1.744 ns (TNS -658, 1,181 endpoints)
     - -1.934 ns (TNS -652, 1,152 endpoints)
   * - first, hold at ff
     - -0.095 ns
     - -0.104 ns
   * - first, wire
     - 10.56 m, no overflow
     - 10.64 m, no overflow
   * - second, after sizing, setup at ss
     - -0.838 ns (TNS -52.7, 335 endpoints)
     - -0.593 ns (TNS -32.1, 271 endpoints)
   * - second, hold at ff
     - -0.099 ns (176 endpoints)
     - -0.094 ns (220 endpoints)
   * - second, wire
     - no overflow
     - 10.67 m, no overflow

The padding puts 0.8% more wire on the first global route and costs 0.19 ns
of setup there, but after the sizing on its parasitics and the second route
base-25 is 0.25 ns better than base-24. The two runs differ in placement
only, so part of that difference can be the placement's own scatter; it was
not measured.

Detailed routing
----------------

The route stage started from base-25's global route at 8 threads (the
router's whole schedule in one call, a snapshot after every iteration) and
had 126,776 violations after iteration 0 (38 minutes), against base-24's
132,183 (61 minutes at 6 threads), 4% fewer; met1 shorts went from 52,498 to
47,472. The padding alone takes the first pass only a little way. The run
was in iteration 1 when the session ended, with its snapshot after
iteration 0 kept. Not run: the rest of the route, the ECO stage and
everything after it.

``runs/base-25-global-route.png`` (``scripts/layout_png.py`` on the database
after the second global route) shows the placement.
