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

Routes continued from the snapshots
-----------------------------------

In the next session both routes went on from their snapshots after iteration
0 (make, 6 threads each, side by side, flow of f53c5e1 at fc3a63d). Each run
read the snapshot, checked pin access and counted the routed database in a
check step, then stepped through the router's schedule:

.. list-table::
   :header-rows: 1

   * - step
     - base-24
     - final-11
   * - check of the snapshot after iteration 0
     - 111,255
     - 102,455
   * - iteration 1 (rip-up-all entry, run incrementally)
     - 111,252 (about 5 minutes)
     - 102,463
   * - iteration 2 (rip-up-all entry, run incrementally)
     - 111,249 (about 5 minutes)
     - 102,461
   * - iteration 3
     - 77,476 (2 hours 40 minutes)
     - 62,582 (2 hours 15 minutes)
   * - check of the snapshot after iteration 3
     - 77,659
     - not run
   * - iteration 4
     - 38,302 (about 70 minutes)
     - not run

The check step counts fewer violations than the router's own pass had left
(132,183 and 122,637), since it counts the saved wires afresh. Iterations 1
and 2 are rip-up-all entries of the schedule, which a resumed run makes
incremental, and on a routed database they route nothing. They are passed
over since 6d36f90, so a run from a snapshot after iteration 0 loses them.
Iteration 3 took more than twice as long as the whole first pass. Final-11
was stopped after it, with its snapshot after iteration 3 kept, to free cores
for base-25 (``runs/base-25-trials.rst``). Base-24 went on with iteration 4
and was in iteration 5 when the session ended; its snapshot after iteration 4
is kept in the build cache.

The router's DRC report after a check step on base-24's snapshot after
iteration 0 (3 threads, in a scratch session) held 20,476 entries, 76% of
them met1 shorts and spacing. In 100 um squares the entries follow the
signal pin density and not the cell density:

.. list-table::
   :header-rows: 1

   * - signal pins per um2
     - squares
     - entries per square (mean)
   * - 0.100
     - 25
     - 33
   * - 0.150
     - 68
     - 45
   * - 0.175
     - 95
     - 63
   * - 0.200
     - 42
     - 128
   * - 0.225
     - 11
     - 198
   * - 0.250
     - 4
     - 312

Most squares with cells hold 45% to 55% of their free area in cells,
whatever their count. The densest squares lie in ``u_trl`` and ``u_bmp``
(x 1,100 to 2,000 um, y 1,000 to 1,800 um), where nand2_1, nor2_1,
o21ai_0 and a21oi_1, at 0.8 signal pins per um2 of cell, make up 39% of
the cells.

Routes continued in a third session
-----------------------------------

Both routes went on from their newest snapshots (flow of f53c5e1 at
fc3a63d): base-24 from the one after iteration 4 with ``make THREADS=8
handoff``, final-11 from the one after iteration 3 with ``make THREADS=6
handoff`` in its copy of the sources, side by side. Each run steps through
the schedule for an hour, saves a snapshot and ends, and the stage starts
again from it. The check steps on the snapshots are left out below: they
counted within 7 of the router's own figures, except final-11's first (62,691
against 62,582 after iteration 3).

.. list-table::
   :header-rows: 1

   * - iterations
     - base-24
     - final-11
   * - 4 to 7
     - 38,302 (before), 27,037, 20,895, 17,428
     - 18,368, 8,876, 5,684, 3,945
   * - 8 to 11
     - 14,930, 13,220, 8,741, 6,518
     - 2,923, 2,304, 1,049, 648
   * - 12 to 15
     - 5,392, 4,508, 4,130, 3,607
     - 454, 291, 178, 101
   * - 16 to 19
     - 3,213, 3,214 (rip-up-all entry, incremental), 2,346, 1,786
     - 73, 73 (rip-up-all entry, incremental), 13, 9
   * - 20 to 27
     - 1,445, 1,275, 1,131, 1,130 (iterations 20 to 23)
     - 4, 3, 2, 2, 2, 2, 2, 0

Final-11's route converged: no violation after iteration 27, 3 hours 45
minutes after the run began from the snapshot after iteration 3 (14:55 to
18:40 UTC on 6 threads). The route stage's antenna check then found 1,380
nets (2,313 pins) over a ratio, which the ECO stage's rounds repair.
Base-24's route went on more slowly and had 1,130 violations after
iteration 23 (5 hours 45 minutes from its snapshot after iteration 4, on 8
threads), where the session ended with that iteration's snapshot kept.

The ECO stage of final-11
~~~~~~~~~~~~~~~~~~~~~~~~~

On its own extraction (one session per corner) the converged route of
final-11 had setup -0.943 ns at ss (TNS -24.9, 124 endpoints) and hold
-0.057 ns at ff (TNS -0.252, 17 endpoints); the flow's estimate on the
second global route had been -1.303 ns. The repair left setup at -0.207 ns
(TNS -11.1; 93 cells upsized, 90 pin swaps, 61 clones) and inserted 370 hold
buffers, after which hold at ff stood at +0.050 ns on scan inputs (SCD),
with ``scan_en`` free. 1,084 cells were new or resized, legalization moved
them by 93.5 um at most, and 2,642 nets lost their wires. The whole global
route of the ECO took about 18 minutes and left congestion to the detailed
router. Its detailed route (6 threads) then had 47,804 violations after iteration
0, 11,233 after iteration 1 and 9,838 after iteration 2, and stopped on
DRT-0206 (checkConnectivity) at the end of iteration 3 (3,366 violations,
20:22 UTC, before the session ended), with its snapshots after iterations 1
and 2 kept; the next section gives the cause.

The detailed router keeps the wires of nets that it is not asked to route:
on the kit flow's small example ``gcd`` (scratch, 1 thread), after 20 of
its 504 nets lost their wires and the design was routed globally again, the
router's first iteration left 8 violations, against 154 in its route from
scratch. An ECO therefore costs a detailed route in proportion to the nets
it changes, not a route from scratch; base-13's ECO changed 24,971 nets.

A scratch extraction of base-24's snapshot after iteration 4 (38,302
violations, so wires still short and open in places) gave setup +0.98 ns at
ss (no slew or capacitance miss) and hold -0.18 ns at ff (TNS -13.3, scan
inputs); base-24's estimate on its second global route had been -0.838 ns.

Routes continued in a fourth session
------------------------------------

Base-24's route went on from its snapshot after iteration 23 (make, 8
threads, flow of fc3a63d). Its stepped runs of about an hour each left
953 violations after iterations 24 and 25, 824 after 26, then 746, 669 and
599, 593 after 30, 560 after 31, 519 after 33, 456 after 34, 435 after 35,
415 after 37, 399 after 38 and 393 after 39, at 10 to 12 minutes an
iteration. The session ended in the run that began from the snapshot after
iteration 37; no later snapshot had been written, since a resumed run
writes its own only when it ends.

Final-11's ECO stage was resumed from its snapshot after iteration 2:

- The Makefile extracts the routed database again before each run of the
  ECO stage. The new SPEF files had the same size (204,441,647 bytes) and
  differed only in their ``*DATE`` line, which changed the stage's snapshot
  key, so the run would have deleted the ECO's snapshots. The run was
  stopped, the files were put back from a copy, and the stage was run by
  hand. The key now hashes each SPEF without that line
  (``eco_snapshot_key``, 8e54c01), and ``make route_snapshots_test``
  checks it.
- The resumed route stopped again on DRT-0206 after its iteration 3 (3,325
  violations), with the same 23 nets reported as "pin not visited". The
  stage of fc3a63d took the wires off the nets of new, resized and moved
  cells only. The repair's pin swaps (``_122669_`` B1 and B2, for example)
  and the loads that its buffering and cloning moved to new nets (``net474``
  from 16 pins to 9 behind a new buffer) change a net's pins while every
  cell on it stays in place: 186 such nets kept wires drawn for other pins.
  Another 589 nets with changed pins also had a changed cell. Since
  276fe30 the stage records every signal net's pins before the repair and
  takes the wires off each net whose pins changed as well.
- ``scripts/eco_snapshot_rewire.tcl`` took the wires off those 186 nets in
  the snapshot after iteration 2. From it the stepped run counted 9,286
  violations on the snapshot and 3,910 after iteration 3, and then stopped
  in iteration 4 on ``[ERROR DRT-1231] Pin _113418_/S0 does not have access
  point``. ``_113418_`` is a mux4_2 whose net the repair had not changed;
  a scratch pin access on the database gave its S0 four preferred access
  points; the repair had resized ``_114292_`` (o32a_1 to o32a_2) and moved
  it to the same x in the row above. The cause inside the router was not
  found. Since a7ae718 the stage takes the wires off every net of an
  instance whose pin the router reports without an access point, and runs
  the route again (``eco_route``, ``make eco_route_test``).
- A scratch run from a snapshot of the route_snapshots test block, with
  the wires of 20 nets cut, routed them all in its steps, without DRT-0206.

Final-11's ECO stage was then started again from the converged route with
the mended stage (11ed1f6). Its repair was the same as before (185 buffers
on 567 nets, 362 hold endpoints, 1,084 new or resized cells, legalization
moves of 93.5 um at most), and 2,828 nets lost their wires (2,642 and the
186). Its detailed route was in iteration 0 when the machine stopped.

The build cache did not come back with the next machine, so none of these
snapshots or databases exists any more. Both revisions were laid out again
from empty builds (``runs/base-26-layout.rst``).

Not run: base-24's ECO stage, both revisions' final databases, GDS and
corners' views, ``signoff run`` on either layout, and the own checks after
the tree.
