Base run 22: where the global route loses setup, and repair on its parasitics
=============================================================================

Base-22 (75ed3a4, ``runs/base-19-trials.rst``) routed base-21's tree database
globally with no overflow, but setup on the route's parasitics read -2.594 ns
(1,149 endpoints, TNS -792) where the tree's placement estimate had read
-0.48 ns. This record holds the scratch analyses and trials on base-22's
databases that found where the difference comes from, the repairs on the
route's parasitics that were tried (one of them in the flow, 18afb19, and
its successor), and the detailed routes with saved chunks. The trials ran
in scratch worktrees at the flow of 75ed3a4 on base-22's tree database
(``8_cts.odb``) or global route (``9_groute.odb``).

Where the route runs long
-------------------------

The nets of the 40 worst setup paths (790 nets) on the route's parasitics
carry 31.8 pF of wire against 23.8 pF in the placement estimate, and their
guides run 1.87 times their pins' half perimeter. The worst are long two-pin
nets of the repair's buffers, routed far around:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - fanout
     - half perimeter (um)
     - global route (um)
     - wire load, estimate / route (pF)
   * - ``net50301`` (buf_16)
     - 1
     - 425
     - 2,401
     - 0.086 / 0.480
   * - ``net54516`` (buf_6)
     - 1
     - 274
     - 1,656
     - 0.055 / 0.349
   * - ``net54507`` (clkbuf_8)
     - 2
     - 245
     - 1,746
     - 0.050 / 0.338
   * - ``net50847`` (buf_6)
     - 1
     - 438
     - 1,760
     - 0.089 / 0.371

``net50301`` joins a wire buffer at (1,345, 1,584) um to
``u_trl.table_operand[1][19]`` at (1,348, 1,162) um, straight below it; its
guides run north to y 1,842, 400 um east, down the east side of ``u_trl`` and
510 um back west. ``net54516`` joins two points south-east of ``u_surv2``
by way of the channel west of that macro and the strip north of it.

Over all 125,830 signal nets the guides run 7.41 m against a half perimeter
of 5.65 m (1.31). 1,141 nets run more than twice their half perimeter and
over 200 um longer; most are select lines of mux arrays, driven by the
placement's gain buffers to 25 to 40 and-or and mux loads
(``sky130_fd_sc_hd__a22oi_1``, ``a222oi_1``, ``o211ai_1``, ``mux4_2``):
``net6597`` (40 loads) has 589 um of half perimeter and 5,989 um of guides.
``runs/base-22-detours.png`` (drawn by ``scripts/detours.py`` from the guides) shows
the guides of those 1,141 nets in red over the macros (blue): they fill
rectangular blocks in ``u_trl`` north-east of the centre and west of it, the
same places as the first route's overflow in ``runs/base-20-congestion.png``.
Of the 20 columns of 25 um that hold the most vertical guide of these nets,
19 lie between x 1,125 and 1,900 um and one is the channel between
``u_est.u_gram`` and ``u_trb.u_surv2`` (x 725 um); that span holds both
stripes of router violations that base-7 showed (x 1,250 to 1,300 and 1,750
to 1,800 um), though this route's detailed violations were not mapped.

.. image:: base-22-detours.png

The placement estimate cannot see these detours. The router makes them in its
extra rounds against overflow: the first pass on base-22's placement (before
the rounds) read -1.21 ns, the route after its 47 rounds -2.594 ns.

Trials that did not take the loss back
--------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - global route with ``-critical_nets_percentage 10`` (the flow's
       settings otherwise, 16 minutes)
     - the same route: 1,126,824 of demand, no overflow, -2.594 ns; the
       option changed nothing on this design
   * - global route with ``-use_cugr``
     - overflow 100,846 after 20 seconds (55,145 nets over capacity in its
       first stage), -7.64 ns; not usable
   * - re-spread of the placed database again (first density penalty 1.0,
       routability-driven with a global route), first-pass route
     - first-pass overflow 20,266 against 25,985 without the re-spread;
       setup on the first pass -2.08 against -1.21 ns
   * - the same with 1 site of padding each side of the 4,324 cells named
       ``u_trl.*``, or of the 26,542 cells of the and-or and mux masters
     - overflow 20,316 and 20,382, setup -2.11 and -2.02 ns: global placement
       ignores ``set_placement_padding`` (its movable area, GPL-0018, is
       1,481,861.948 um2 in all three), so only legalization saw the padding

Repair on the route's parasitics
--------------------------------

Scratch trials, each on a session that read base-22's routed database from
disk, repaired on the route's parasitics inside
``global_route -start_incremental``, legalized and closed with
``global_route -end_incremental`` (2 threads); each row starts from the row
above:

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss after the repair, estimate (ns)
     - setup after the incremental route (ns)
     - nets routed again
     - time
   * - base-22's global route
     -
     - -2.594 (TNS -792)
     -
     -
   * - setup repair by sizing and pin swaps only: 2,146 upsizings (1,754
       cells), 2,422 cells moved by legalization
     - -0.93 (TNS -6.5)
     - -1.15 (TNS -47.6), no overflow
     - 33,630
     - 4.4 minutes
   * - the same again: 522 upsizings, pins swapped on 302 cells
     - -0.90
     - -0.92 (TNS -9.8)
     - 610
     - 2.4 minutes
   * - instead of that, every move: 264 buffers, 243 upsizings, 41 clones,
       12 buffers removed
     - -0.17 (TNS -0.40)
     - -0.24 (TNS -1.14), no overflow
     - 700
     - 3.3 minutes
   * - every move once more: 37 buffers, 18 upsizings
     - -0.22
     - -0.22 (TNS -0.64)
     - 53
     - 1 minute

These figures do not hold. A session that reads the route from disk knows
only part of the route's usage (its incremental route reported 23.3% usage
where the whole route had 45.8%), so the nets that it routed again saw an
emptier grid than the real one. The flow with these rounds (18afb19) showed
it:

- final-9 (the final revision's tree database of final-8, 4 threads): the
  sizing round took the estimate from -1.704 to -1.129 ns (3,051 cells
  resized), its incremental route rerouted 35,495 nets at the whole route's
  usage (48.4%), and setup on the new route read -3.628 ns, through a
  nand4_4 whose rerouted net carried 0.495 pF (4.27 ns of slew); hold at ff
  went from -0.152 to -0.908 ns, through a clock net of a ``u_trl`` gated
  branch that now carried 0.714 pF. The second round's incremental route
  left an overflow of 33 and the stage stopped on it.
- base-23 (base-22's tree database, 8 threads): the sizing round ran for
  over 30 minutes inside the incremental route's updates (4 minutes in the
  trial) and was stopped.

A round that routes the whole design again instead (scratch, from base-22's
route, 2 threads): sizing and pin swaps (1,756 cells resized, the other
cells locked, 1,205 moved by legalization) read -0.93 ns (TNS -6.3) on the
old route; a whole new global route needed 66 extra rounds instead of 47 and
left no overflow (45.8% to 46.1% usage), and setup on its parasitics read
-2.23 ns (TNS -143) against -2.594 ns (TNS -792): the new route puts its
detours on other nets. The round took 30 minutes in all.

The global-route stage now runs that round (flow of the commit after
18afb19): sizing and pin swaps on the route's parasitics, legalization of the
resized cells only and a whole new route, which must leave no overflow.
Electrical and hold repair stay with the tree and ECO stages. The loss to
the detours is not taken back by it; the setup that the route leaves is
for the ECO stage on the extracted parasitics.

Detailed routing in saved chunks
--------------------------------

Base-22's global route (75ed3a4) was routed again at 8 threads by a scratch
script that makes the route stage's call with ``-droute_end_iter 10`` and
saves the database (3 hours 24 minutes, on a machine shared with the runs
above). The router's own counts (DRT-0199) after iterations 0 to 10:

.. code-block:: text

   133,023  87,225  82,958  41,506  24,604  18,581  14,973  12,718  10,555
   8,996  5,254

The first four equal those of session 11's run (same threads), so the router
repeats itself at a fixed thread count. Base-15b's route at the same
iterations: 119,029 to 3,600.

A run of the router on a routed database keeps its wires: final-8's global
route, routed for two iterations at 4 threads (119,998 and 68,127, 72
minutes) and saved, began the next run's first iteration at 68,147, in 3
minutes instead of 30. The route stage therefore runs in chunks of ten
iterations and saves each chunk that leaves violations (501a9ff), so that a
stopped run loses at most one chunk.

Base-22's saved route was continued by the route stage of 501a9ff (its
saved chunk and key placed by hand, 8 threads). Each chunk begins the
router's schedule again, and the restarted schedule gains little where the
first run's later iterations gained much: iteration 10 of the first run
took 8,996 to 5,254 (-42%), while the second chunk's iterations 0 to 7 went
5,262 three times (under 2 minutes each), then 5,048, 4,736, 4,456, 4,337
and 4,264 (8 to 9 minutes each), then 4,173 and 4,059 (10 and 16 minutes).
The chunk took 72 minutes with the router's pin access, removed 23% of its
violations (5,254 to 4,059), was saved, and the stage began its third chunk,
which was stopped with the session. The stage's save and continuation
worked as meant; whether chunks of ten converge on this placement is not
known yet.

The global routes of base-23 and final-10 (58bb201) went on to the route
stage at 4 threads each, beside base-22's route at 8 (15 cores); neither
finished its first chunk before the session's end, so neither saved a
database:

- base-23: 131,674 violations after iteration 0 (base-22: 133,023 at 8
  threads).
- final-10: 119,498 and 70,083 after iterations 0 and 1 (final-8: 119,998
  and 68,127).

Snapshots and the router's schedule
-----------------------------------

The router writes its database after each iteration into the folder of
``detailed_route_debug -snapshot_dir`` (``drt_iterN.odb``), but only with
``set_debug_level DRT snapshot 1``: a run on base-22's saved route with the
folder alone wrote nothing after two iterations, with the debug level it
wrote ``drt_iter0.odb`` and ``drt_iter1.odb`` (223 MB each). A snapshot
changes nothing in the run: a test block of 2,643 cells (a registered 32 x 32
multiply-accumulate, 200 x 200 um, scratch) routed with and without
snapshots gave the same count after every one of its 45 iterations. The
route stage therefore runs the router's whole schedule in one call and
continues a stopped run from the newest snapshot (138f18a).

Base-22's saved route (4,059 violations after the second chunk) was routed
on in one uninterrupted call from its saved database (scratch, 14 threads on
7 and then 11 cores, beside base-23's route):

.. code-block:: text

   iterations 0-2    4,063   4,063   4,063        (1 minute, 1 minute, 11 s)
   iterations 3-9    3,965   3,928   3,886   3,766   3,689   3,562   3,475
                     (8.6, 9.2, 6.2, 7.6, 7.4, 10.9, 15.6 minutes)
   iterations 10-12  2,848   2,421   1,929        (22.6, 26.8, 43.7 minutes)

The router's schedule was read from this OpenROAD: ``drt::strategy(shape
cost, marker cost)`` builds it, and gdb called it in a live process
(``scripts/router_schedule.sh``, which writes
``flow/settings/route_schedule.tcl``); a breakpoint on it in a run of the
test block showed the costs 8 and 32. It has 65 entries. Iterations 0 to 2
rip up every net (three maze rounds); 3 to 9 rip up only around violations
with a marker cost of 32 and a fixed-shape cost of 16; 10 to 16 double the
DRC cost to 16 and raise the fixed-shape cost to 24 and 32; later entries
raise the costs to 512 and the maze rounds to 64, with rip-up-all and
near-violation iterations between. A new call begins this schedule again,
which is why the restarted iterations 3 to 9 above removed 1 to 4% each and
iterations 10 to 12 removed 18%, 15% and 20%. The router runs its
rip-up-all iterations incrementally (mode 3) when the database already has
routed nets (read from the code of ``FlexDR::main`` in this build), which
is why a call on a routed database keeps its wires.

A run from a snapshot now goes on with the schedule where the snapshot left
it (18d74f2, f53c5e1): ``detailed_route -single_step_dr``, one step of
iteration 0 in mode 3 to check the routed database (the router counts no
violation before its first iteration, and an iteration that rips up only
around violations does nothing without them), then ``drt::step_dr`` with
each later entry, until an iteration ends after ``route_resume_minutes``;
``drt::step_end`` writes the router's state to the database, which is saved
as the next snapshot, and the Makefile starts the stage again. A second
router started in the same session kept the first one's violations (the
test block's count doubled from 361 to 722 at the check and then stalled
at 361), so each run ends after its snapshot. On the test block:

.. list-table::
   :header-rows: 1

   * - start
     - continuation
     - violations
     - converged
   * - global route
     - one uninterrupted call
     - 1,049 after iteration 3; 689 451 277 234 ...
     - after iteration 44
   * - snapshot after iteration 3 (1,049)
     - steps in sessions of six iterations each
     - check 1,049; 707 489 361 263 217 176; check 175; 128 83 61 ...
     - after iteration 42 of the schedule
   * - the same
     - first step in mode 1 (rip up all) instead of 3
     - check 4,317
     - not run on
   * - database after iteration 6 of the steps (361)
     - one new call, schedule from its start
     - 361 361 361 276 177 133 105 ...
     - after the new call's iteration 41
   * - the same
     - steps in one session
     - check 361; 264 212 159 120 87 ...
     - after iteration 42 of the schedule (36 steps)

On the test block the stepped continuation saved only six iterations
against a new call; on base-22 the restarted iterations 3 to 9 cost about
an hour for 14% of the violations.

On base-22, the check step on the snapshot after iteration 12 counted 1,929
violations, as the snapshot had, and the step of iteration 13 left 1,724
(scratch, 4 threads, 43 minutes with the reading, pin access and check);
the uninterrupted run's own iteration 13 left 1,638 at 14 threads (61
minutes on 11 shared cores). The two differ in thread count, and the
stepped run lacks the router's growth of the clip size between iterations,
so the difference is not attributed. The uninterrupted run was in its
iteration 14 when the session ended; its newest snapshot is the one after
iteration 13.

Base-23 and final-10 with snapshots
-----------------------------------

Base-23's global route (58bb201) was routed from scratch by the route stage
of 138f18a (8 threads, on 4 cores for the first two hours, then on 11
shared ones), and final-10's by that of 18d74f2 (6 threads at a lower
priority on the cores that the other runs left):

.. code-block:: text

   base-23   131,674  84,908  81,509  40,437  26,223  19,458  15,319  12,923  10,723
             9,165 (iterations 0 to 9; base-22 at the same iterations: 133,023 ... 8,996)
   final-10  119,498  70,083  66,726  (iterations 0 to 2)

Both were stopped in their next iteration when the session ended, with
snapshots after iterations 9 and 2. Their keys have the formats of 138f18a and
18d74f2, not that of f53c5e1 (global route, kit, layers and schedule), so a
later run of the current stage starts both again unless the key files are
rewritten.

