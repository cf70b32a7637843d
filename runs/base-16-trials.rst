Base run 16: repair after global placement, and routes of base-15b
=================================================================

Base-15b (``runs/base-15-trials.rst``) routed globally without overflow but
filled 51.5% of the free area with its tree, against the 48% limit, since the
timing-driven repair inside global placement kept 22.3% of area. This record
holds the trials that followed, on the same synthesis (5864181) with the
weighted wire model, resistance-aware global routing and feeds sized by load.
Each ran in a scratch worktree at 8 threads unless stated, side by side with
the others.

Base-16: global placement that keeps none of its repair
-------------------------------------------------------

Flow of 1af8381, started from base-15d's global placement (the same script
and density, 0.55): the timing-driven rounds of global placement weight the
critical nets by a virtual repair and keep none of it
(``-keep_resize_below_overflow 0``); the placement stage runs
repair_design, then setup repair capped at ``place_setup_iterations``
(2,000) rounds, before detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - base-15b (kept repair)
     - base-16 (virtual repair)
   * - HPWL after global placement (m)
     - 5.62
     - 5.12
   * - area added in global placement
     - 22.3%
     - none
   * - placement stage
     - 14 minutes
     - 60 minutes at one core: repair_design +7.5% (13,686 cells resized,
       12,716 buffers), then setup repair from -2.359 to -0.435 ns in 1,400
       rounds (+0.1%, 8 minutes); legalization moved cells by up to 197 um
       and raised HPWL by 5%
   * - setup after detailed placement (ns)
     - -1.325
     - -0.646 (342 endpoints)
   * - setup after the tree and its repair (ns)
     - -0.820
     - -1.061 (499 endpoints; the tree took it to -1.121, and the setup repair
       stopped at its cap of 200 rounds at -1.153)
   * - hold at ff after the tree (ns)
     - -0.052
     - -0.056 (28 endpoints, 169 hold buffers)
   * - utilization with the tree (``scripts/check_floorplan.tcl``)
     - 51.5%
     - 47.9%, within the 48% limit; the check's second item, within 2 points
       of the planned 44%, fails
   * - ``clk`` skew at ss / ff (ns), latest register at ss
     - 0.834 / 0.296, 4.403
     - 0.772 / 0.226, 4.412
   * - global routing
     - no overflow after 17 extra rounds (17 minutes), -1.513 ns
     - overflow of 9,479 in 7,234 gcells after 75 extra rounds, when the router
       gave up (2 hours 15 minutes); the stage stopped on it

Base-16 meets the utilization limit but cannot be routed. Its first global
route (a scratch session on its tree database with no extra rounds, 33
seconds) overflowed 41,877 times in 15,290 gcells, in the block of the core
north of the centre where ``u_trl``'s logic lies (x 1,000 to 2,500 um, y
1,000 to 1,750 um); 8,652 of the overflow lie in the 250 um square at x
1,500 and y 1,250 um, and the named nets through the overflowing gcells are
``u_trl``'s by 11,032 to 914 for the next unit. Picture:
``runs/base-16-congestion.png`` (gcells over capacity in black, over the
cell density of the tree database).

Cell area in each 250 um square over its free area, after the tree:

.. list-table::
   :header-rows: 1

   * - square (x, y in um)
     - base-15b
     - base-16
   * - 1,500, 1,250 (the worst overflow)
     - 63%
     - 73%
   * - 1,750, 1,250
     - 62%
     - 68%
   * - 1,750, 1,750
     - 35%
     - 26%
   * - 1,750, 250
     - 65%
     - 45%

The placer spread base-16's cells to a density of 0.55 before its repair,
and the repair then added 7.6% of area where the critical logic lies, so the
centre of ``u_trl`` ended ten points denser than in base-15b, whose
placement had spread the repair's cells with the rest, and the edges of the
core emptier. Base-17 places at 0.51 (0.55 divided by 1.076, the area that
base-16's repairs added), so that the cells reach base-15b's density only
after the repair.

Base-17: the same flow at 0.51
------------------------------

Base-17 runs the flow of 1af8381 from the same power-grid database with
``place_density`` 0.51 (a scratch change of ``flow/settings/place.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - base-16 (0.55)
     - base-17 (0.51)
   * - global placement (8 threads for base-17, 4 for base-16)
     - 102 minutes, HPWL 5.12 m
     - 101 minutes, HPWL 5.28 m
   * - repair_design after placement
     - +7.5%, -2.359 ns after it
     - +7.9% (14,159 resized, 13,402 buffers), -3.120 ns after it
   * - setup repair
     - -0.435 ns after 1,400 rounds
     - -0.884 ns after 1,500 rounds
   * - setup after detailed placement (ns)
     - -0.646
     - -1.031 (436 endpoints); legalization moved cells by up to 173 um
   * - setup after the tree (ns)
     - -1.061
     - -1.326 (534 endpoints); hold -0.046 ns at ff (46)
   * - utilization with the tree
     - 47.9%
     - 48.3%, over the 48% limit
   * - ``clk`` skew at ss / ff (ns)
     - 0.772 / 0.226
     - 0.731 / 0.257; latest register 4.375 ns at ss
   * - first global route, no extra rounds: overflow
     - 41,877 (base-15b: 16,935)
     - 35,735 in 14,077 gcells, 5,569 of them at x 1,500 and y 1,250 um and 5,115 at x 1,500 and y 1,500 um

The lower density spread the placement wider (5.28 against 5.12 m of
HPWL), so the repairs added more area, setup lost 0.3 to 0.4 ns at every
stage, and utilization went over the limit, while the first global route
still overflowed twice as much as base-15b's, in the same squares of
``u_trl``. The timing-driven placement gathers ``u_trl``'s logic whatever
the density, so a lower density alone is not the fix. Base-17's own global
route with extra rounds was running when it was stopped.

Repair on the global route's parasitics
---------------------------------------

A scratch session (4 threads) took base-15b's tree database through global
routing as the flow does, then repaired on the global route's parasitics,
legalized the 3,488 new or resized cells around locked cells, and routed the
design globally again in whole:

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss (ns)
     - hold at ff (ns)
     - time
   * - first global route (as base-15b)
     - -1.513 (684 endpoints, TNS -262)
     - -0.122 (198)
     - 17 minutes
   * - repair_design (1,385 cells resized, 1,019 buffers)
     - -2.715 (759)
     -
     - 80 minutes
   * - setup repair, 1,730 rounds
     - -2.348 (532)
     -
     - about 40 minutes
   * - hold repair, legalization, placement estimate
     - -1.118 (85, TNS -26)
     - 0.026
     - 
   * - second whole global route, no overflow
     - -1.774 (497, TNS -179)
     - 0.014
     - 12 minutes

The repair cost two and a half hours and left the worst setup path 0.26 ns
worse than before it, so the flow keeps the repair after the tree and in the
ECO stage only. The placement estimate read -1.118 ns where the new global
route read -1.774 ns, so the estimates still lie about 0.66 ns short of the
global route on this placement.

Final-6
-------

The final revision (``eco/final.patch``) with the flow of 1af8381 at 0.55,
from final-5's synthesis and power grid: global placement 103 minutes,
repair_design in the placement stage +7.4% (14,016 resized, 12,979
buffers), setup repair from -3.251 to -1.109 ns, -1.354 ns after detailed
placement, -1.394 ns after the tree (547 endpoints; hold -0.167 ns at ff, 61
endpoints), utilization with the tree 50.1% against the 48% limit (final-5:
54.8%), ``clk`` skew 1.509 ns at ss and 0.430 ns at ff, latest register
5.117 ns at ss. Its global route overflowed 48,489 times in
the first pass and left an overflow of 25,759 after 64 extra rounds (2
hours), when the router gave up and the stage stopped on it.

Base-15b's detailed route
-------------------------

Base-15b's global route (``9_groute.odb``, without antenna repair) was
detailed-routed again at 8 threads from its saved database, with the flow
of d504302 (whose scripts through global routing differ from the ones that
made it only in comments). Through iteration 8 the router counted the same
violations as in the stopped run at 10 threads:

119,029, 71,455, 67,113, 30,143, 18,702, 13,587, 10,925, 9,139, 7,597,
5,990, 3,600, 2,624, 2,022, 1,710 and 1,519 violations after iterations 0
to 14.

The first ten iterations took 8 to 21 minutes each; from the tenth on they
took longer as the count fell, 40 and 36 minutes for the 13th and 14th with
about 2 of the 8 threads busy (the router's cpu time over its elapsed time),
since a few regions held most of the violations. Of the 2,022 violations in
the router's report after iteration 12, 1,837 are met1 spacing and shorts,
and they lie in ``u_trl`` at the same place as base-16's overflow: 377 in
the 250 um square at x 1,500 and y 1,250 um, 320 at x 1,750 and y 1,250 um,
285 at x 1,750 and y 1,500 um. Base-13 had converged after 21 iterations in
1 hour 52 minutes; base-15b's route had not converged after 15
iterations and about 5 hours when it was stopped, so
no routed database of base-15b exists and neither the ECO stage nor
sign-off ran on it.

What follows
------------

- The density of ``u_trl``'s centre limits both the global route (base-16)
  and the detailed route's last iterations (base-15b), and a lower density
  for the whole core does not relieve it (base-17). Base-18 keeps the
  repair of global placement's last timing round only
  (``-keep_resize_below_overflow 0.3``), so that the cells that this repair
  adds are spread with the rest while the early, unspread round stays
  virtual; its global placement was running when it was stopped.
- Padding or a lower density for ``u_trl``'s cells alone, where met1 pin
  access fails, is not tried yet.
