Base-27 and final-13: both revisions laid out again from empty builds
=====================================================================

The build cache that held base-26's and final-12's converged routes
(``runs/base-26-layout.rst``) did not come back with the next machine, so
both revisions were laid out again from empty builds in one checkout,
started at e040946: base-27 with ``make THREADS=14 handoff``, and final-13
with ``make final_src`` and then ``make THREADS=6 handoff`` in the final
revision's sources (``build/final/src``) at nice 10, so that the base keeps
its cores and the final revision takes what the base leaves, as in global
placement, whose repair runs on one core. The checkout was moved to
954d935, which changes only the ECO stage's files (``flow/eco.tcl``,
``flow/eco_common.tcl``: each antenna round routes the whole design
globally again), before either run reached its ECO stage, and those files
were copied into the final revision's sources as well. Final-13's flow and
thread count are final-12's; base-27 runs at 14 threads where base-26 ran
at 8, so its results differ from base-26's.

Final-13's detailed route began at 6 threads at 04:58 UTC; it was stopped
in its first minute, before any iteration, and started again at 14 threads
without lowered priority, since base-27's global route then used one core.
Its route stage therefore runs at 14 threads from its input.

Stages
------

Setup at ss and hold at ff are the flow's own figures after each stage
(placement parasitics up to the tree, the global route's after it). Times
are wall-clock times on this machine, whose cores ran at about 2.0 GHz;
the single-threaded parts ran slower than on base-26's machine.

.. list-table::
   :header-rows: 1

   * - stage
     - base-27
     - final-13
   * - synthesis to power grid
     - 5 minutes (00:35 to 00:40 UTC)
     - 3 minutes (01:28 to 01:31 UTC)
   * - global placement
     - 92 minutes (base-26: 67)
     - 105 minutes (final-12: 83)
   * - placement stage
     - 47 minutes; -0.094 ns (TNS -0.186, 5 endpoints), hold +0.129 ns
     - 43 minutes; -0.554 ns (TNS -0.593, 6 endpoints), hold +0.131 ns
   * - clock tree
     - 13 minutes; -0.243 ns (TNS -9.46, 120 endpoints), hold -0.029 ns
       (21 endpoints)
     - 18 minutes; -0.629 ns (TNS -6.59, 102 endpoints), hold -0.047 ns
       (16 endpoints)
   * - ``clk`` after the tree (own report, ss / ff)
     - skew 0.857 / 0.307 ns, latest register 4.556 ns
     - skew 1.170 / 0.355 ns, latest register 4.769 ns
   * - utilization with the tree (``scripts/check_floorplan.tcl``)
     - 43.6%, every item passes
     - 45.8%, every item passes
   * - first global route
     - overflow not removed after 86 of its 200 extra rounds (03:13 to
       05:01 UTC, the later rounds about 1.5 minutes each); stopped
     - no overflow after 22 extra rounds (12 minutes), -1.569 ns (TNS
       -460), hold -0.104 ns
   * - second global route, after the sizing
     - not reached
     - no overflow, -1.287 ns (TNS -64.3, 388 endpoints), hold -0.091 ns
       (123 endpoints); both routes and the sizing 34 minutes

Final-13 did not repeat final-12 at the same thread count: from the same
sources and flow it placed with -0.554 against -0.224 ns and its second
global route read -1.287 against -0.670 ns, so the runs of one thread
count repeat on one machine at most.

Base-27's global route
----------------------

Base-27's first global route had not removed its overflow after 86 of its
200 extra rounds, 1 hour 48 minutes after it began, and was stopped: at
that pace the rest of the stage would have outlasted the session, and a
stage stopped in its middle begins again from its input. A scratch pass
of the router without extra rounds on the same tree database
(``global_route -congestion_iterations 0``, the stage's layer adjustments,
1 minute 20 seconds at one thread) counted an overflow of 30,854 (met1
6,938, met2 13,623, met3 3,995, met4 6,298), 19% of it in the 200 um
square at x 1,600 to 1,800 um and y 1,400 to 1,600 um and 12% in the one
at x 2,200, y 1,200, in ``u_trl``, where the router's and the detailed
router's hot spots of earlier runs lie (``runs/base-24-layout.rst``).
Base-26's first global route, from a placement of the same flow at 8
threads, ended without overflow and its whole stage took 23 minutes; the
two placements differ only by the thread count and the machine. So the
global route of the base converges on some placements of this flow and
not on others; base-20's and base-21's also ended their extra rounds with
overflow (``runs/base-19-trials.rst``).

Where global placement spends its time
--------------------------------------

Global placement took 92 minutes for base-27 and 105 for final-13, with
one core busy. A scratch run of the stage's calls on base-27's power-grid
database at one thread, without ``-timing_driven``, took 108 s for the
repair before placement (``repair_design -pre_placement``) and 156 s for
the placement itself. Nearly all of the stage's time is therefore spent in
its two timing-driven passes (at overflows of 0.63 and 0.19), each of which
repairs the whole design virtually (base-27's second: 3,718 cells resized
and 3,497 buffers in 3,786 nets) and takes the repair back.

Final-13's detailed route
-------------------------

Final-13's route (14 threads) counted 115,498 violations after iteration
0, which took 21 minutes 44 seconds (the router's cpu time 4 hours 34
minutes); final-12's iteration 0 at 6 threads on the earlier machine left
116,408, and base-26's at 8 threads took 14 minutes. The router writes a
snapshot after each iteration (``build/final/build/flow/10_route.snapshots``).
Iteration 1 left 63,983 (final-12: 64,787) at 05:50 UTC, 22 minutes
later. The route was in iteration 2 when the session landed, with the
snapshots after iterations 0 and 1 kept in the build cache.
