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

Both routes ran the router's whole schedule in one call from their second
global routes (flow/route.tcl, a snapshot after each iteration).

.. list-table::
   :header-rows: 1

   * - iterations
     - base-26 (8 threads)
     - final-12 (6 threads)
   * - 0 to 3
     - 107,291 (14 minutes), 59,301, 54,947, 17,260
     - 116,408, 64,787, 61,873, 20,580
   * - 4 to 7
     - 6,729, 3,632, 2,365, 1,701
     - 9,251, 5,174, 3,203, 2,395
   * - 8 to 11
     - 1,345, 1,155, 475, 294
     - 1,954, 1,492, 656, 412
   * - 12 to 15
     - 205, 149, 104, 92
     - 261, 195, 148, 136
   * - 16 to 19
     - 30, 33, 4, 4
     - 95, 95, 29, 24
   * - 20 to 22
     - 4, 0 (iterations 20 and 21)
     - 11, 11, 0

Base-26's route converged: no violation after iteration 21, 2 hours 34
minutes after it began (05:47 to 08:21 UTC). Base-24's route (flow of
fc3a63d, without the free sites, on the machine before this one) had
132,183 violations after its iteration 0, which took 61 minutes at 6
threads, and had 393 after iteration 39, over about 12 hours and four
sessions of stepped runs. The route stage's antenna check found 1,526 nets
(2,263 pins) over a ratio, which the ECO stage's rounds repair.
``runs/base-26-route.png`` is the converged route's placement
(``scripts/layout_png.py``).

The ECO stage of base-26
~~~~~~~~~~~~~~~~~~~~~~~~

The stage (flow of a7ae718) extracted the converged route at both corners
(one session each, 08:21 to 08:24 UTC) and read setup -0.528 ns at ss
(TNS -5.76, 46 endpoints) and hold -0.075 ns at ff (TNS -0.960, 62
endpoints). The electrical repair inserted 160 buffers in 558 nets (563
slew and 5 capacitance misses), after which setup stood at -0.394 ns (30
endpoints). The setup repair (11 cells resized, 14 clones, 4 pin swaps)
left -0.052 ns with 2 endpoints failing, its own figure, and the hold
repair inserted 275 buffers, after which hold at ff stood at +0.050 ns.
855 cells were new or resized, legalization moved them by 90.5 um at most,
and 2,064 nets lost their wires, among them the nets whose pins the repair
changed with their cells in place. The stage then routed the design
globally and began its detailed route.

Its detailed route of the nets without wires converged: 33,846 violations
after iteration 0, then 4,893, 3,904, 1,100, 463, 178, 76, 27, 27, 1, 1
and none after iteration 11, in one call. The antenna check that follows
found 1,544 nets over a ratio. The first antenna round's diodes were
inserted, and its detailed route stopped at once on DRT-0352 ("Input route
guides are congested"), about 10:00 UTC, so the stage failed and base-26
has no ECO database. repair_antennas routes its diodes' nets again
globally, and the guides that it left were the ones that the router
refused. Since 954d935 each of the ECO stage's antenna rounds routes the
whole design globally again, as the stage does before its first detailed
route. On a routed snapshot of the 2,600-cell block of ``make
route_snapshots_test`` (not converged), with diodes forced by a ratio margin of 60% (270 diodes), the sequence of
diodes, whole global route and detailed route ran; the sequence without the
global route ran too, so the stop was not reproduced on that block.

Final-12's route converged with no violation after iteration 22, at about
10:00 UTC; the session ended soon after, before its ECO stage had any
result. The build
cache that held both routes did not come back with the next machine, and
both revisions were laid out again (``runs/base-27-layout.rst``).

