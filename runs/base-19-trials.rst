Base run 19: re-spread after the electrical repair
=================================================

Base-16 (``runs/base-16-trials.rst``) met the utilization limit but its
global route overflowed in ``u_trl``'s centre, where its cell density had
reached 70% in 250 um squares. This record holds the trials on base-16's
placed database that found the cause and the fix, and base-19, the run of
the flow with that fix (ed22a53). All are on the synthesis of 5864181 with
the flow's settings otherwise as in base-16, in scratch worktrees.

The cause
---------

Cell area over the free area of each 250 um square of base-16's placed
database (before the tree), rows from north to south, columns from west
(x 0) to east (x 2,500 um); ``--`` marks a square that the macros fill:

.. code-block:: text

   y 1750    1    1    1    6    7   13   25   25   12    1    0
   y 1500    2   18   26   32   48   59   65   62   63   40    3
   y 1250   19   49   59   55   60   58   70   66   60   59   22
   y 1000   19   52   63   63   62   57   61   63   63   64   19
   y  750   --   --   57   61   57   58   58   61   59   39    6
   y  500    4   40   57   63   59   59   57   54   44    1    0
   y  250    3   22   26   47   51   61   59   42   24    3    0
   y    0    1    1    1    2    4   20   17   12    3    1    0

Global placement spreads the cells at the target density (0.55), but before
the repair they need only 42.5% of the free area (the placer's own line,
GPL-1004 "Minimum Feasible Density 0.4300"), so the wire-length force
gathers them in the middle of the core and the north and south strips stay
nearly empty. The electrical repair of the placement stage then inserts its
buffers and larger cells where the cells already sit (+7.5% of area), and
the middle rises to 60 to 70%. The setup repair after it adds only 0.1%
(312 cells resized, 192 buffers in base-16's log), so the electrical repair
is what fills the middle.

Trials on base-16's placed database
-----------------------------------

Each trial reads base-16's ``7_place.odb`` (repaired and legalized), runs
``global_placement -skip_initial_place`` from the placed positions at
density 0.55 with the options below, legalizes, and routes globally once
with the flow's layer adjustments and no extra rounds (about 30 seconds).
Four threads each, side by side. WNS is setup at ss on the placement
estimate and then on the first global route's parasitics; overflow is the
router's usage table total.

.. list-table::
   :header-rows: 1

   * - trial
     - options of the re-spread
     - HPWL after legalization (m)
     - WNS placement (ns)
     - overflow, first global route
     - WNS on it (ns)
   * - base-16 as placed
     - none
     - 5.85
     - -0.65
     - 38,562
     - -1.77
   * - c
     - first density penalty 1.0
     - 6.06
     - -1.44
     - 24,715
     - -2.11
   * - pad
     - penalty 5e-3, one site of padding right of every cell
     - 6.39
     - -6.26
     - 24,502
     - -6.72
   * - rd
     - penalty 1.0, routability-driven
     - 6.24
     - -1.60
     - 21,407
     - -2.41
   * - d
     - penalty 1.0, density 0.52
     - 6.24
     - -1.50
     - 25,445
     - -2.09
   * - e
     - penalty 1.0, density 0.52, routability-driven
     - 6.52
     - -2.26
     - 24,358
     - -3.33
   * - c + setup repair
     - trial c, then the flow's setup repair (2,000 rounds) and legalization
     - 6.07
     - -0.75 (TNS -45.9)
     - 24,807
     - -1.53
   * - rd + setup repair
     - trial rd, then the same setup repair
     - 6.25
     - -0.37 (TNS -17.6)
     - 21,780
     - -1.43

Two trials with the placer's default first penalty (8e-5 and 5e-3 without
padding) placed again from a clumped start (overflow rising from 0.19 to
0.37 in the first ten rounds); their sessions stopped on a script error
after placement and gave no figures. The lower first penalty of the padded
trial re-placed the design as well, and its timing shows it.

The re-spread costs 0.8 to 1 ns of setup, which the setup repair after it
takes back at 0.1% of area: the routability-driven re-spread with the
repair ends 0.28 ns better than base-16 on the placement estimate and 0.34
ns better on the first global route, with 44% less overflow. A lower
density only spreads the wire (trials d and e).

Cell density after trial rd (before its setup repair):

.. code-block:: text

   y 1750    1    1    2    4   25   51   51   51   45   11    0
   y 1500    6   46   26   41   46   49   38   43   49   47   18
   y 1250   46   51   52   53   46   46   42   45   44   43   22
   y 1000   40   50   52   53   55   47   49   47   45   49   23
   y  750   --   --   50   55   52   51   51   49   49   46    9
   y  500   22   51   52   55   51   52   51   51   42    1    0
   y  250   17   44   24   41   46   53   52   53   45    2    0
   y    0    1    1    1    3   13   54   48   47   23    1    0

The whole global route of the flow (up to 100 extra rounds) on trial rd with
its setup repair, with no tree: no overflow after 25 extra rounds, 6
minutes at 4 threads, setup -1.59 ns (TNS -488) on its parasitics. Base-16's
tree database had left 9,479 after 75.

The flow of ed22a53 therefore runs, in the placement stage, the electrical
repair, a routability-driven re-spread from the repaired positions (first
density penalty 1.0, overflow target 0.05, ``flow/settings/spread.tcl``)
with the read-data buffers held in place, and then the setup repair and
legalization.

Base-19: the re-spread straight after the electrical repair
-----------------------------------------------------------

Base-19 ran the flow of ed22a53 at 8 threads from base-16's stitched
database (the same global placement): electrical repair (+7.5%, 13,686
cells resized, 12,716 buffers, as base-16), the re-spread with the
read-data buffers held FIRM, one setup repair, legalization. The re-spread
ran seven routability rounds and went back to the least congested one
(3.4% inflation, GPL-0089 "Reverting to minimal observed routing
congestion"), as in trial rd. Setup read -3.409 ns before the setup repair
(trial rd: -1.60 ns on the legalized, once repaired placement), and the
repair stopped at -1.895 ns (139 endpoints) after 2,000 rounds on a path
into ``u_trl.c_two[9][9]``. Legalization then failed the placement check:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (224).
    u_est.u_gram.u_macro_read_buffer_0
   ...
   [ERROR DPL-0033] detailed placement checks failed.

The 224 read-data buffers, inserted at the pins' rows but not yet
legalized, had been held FIRM before the first legalization, so no
legalization moved them onto the site grid. The stage stopped after 55
minutes and saved nothing.

Fix (e5f5cc8): the placement stage runs the trial's sequence: electrical
repair, setup repair, legalization, the re-spread with the now legal
read-data buffers held, legalization, a second setup repair and the last
legalization.

Base-20: slew limit 1.0 ns
--------------------------

Base-16's electrical repair, which fills ``u_trl``'s centre, mended 14,567
slew misses against the design-wide 0.5 ns limit with 12,716 buffers. The
standard cells' Liberty allows 1.5 ns; 0.5 ns is the SRAM views' default,
which the SDC had applied to every pin. A scratch session on base-16's
stitched database with 1.0 ns for the design (the SRAM pins keeping their
views' 0.5 ns) repaired 3,643 slew and 385 capacitance misses with 3,666
buffers (+2.6% against +7.5%) in 20 minutes at 3 threads, with -2.67 ns of
setup after it. Base-20 ran the whole flow of f97037d (this limit, on the
re-spread flow of e5f5cc8) from the synthesis of 5864181 at 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - base-16 (0.5 ns)
     - base-20 (1.0 ns)
   * - global placement (timing-driven, repair virtual)
     - 102 minutes, HPWL 5.12 m
     - 47 minutes (pre-placement buffering +5.4%, the two timing rounds'
       virtual repairs +1.1% and +2.3%)
   * - electrical repair after placement
     - +7.5%, 12,716 buffers
     - +2.5%, 3,526 buffers (3,857 slew and 301 capacitance misses)
   * - setup repairs of the placement stage
     - one, -2.359 to -0.435 ns
     - -2.763 to -0.136 ns in 680 rounds; after the re-spread -3.190 to
       -0.060 ns in 833 rounds
   * - placement stage
     - 60 minutes
     - 23 minutes
   * - setup after detailed placement (ns)
     - -0.646 (342 endpoints)
     - -0.061 (3 endpoints, TNS -0.086), HPWL 5.64 m
   * - setup after the tree, before its repair (ns)
     - -1.121
     - -0.573 (383 endpoints)
   * - setup after the tree's repair (capped at 200 rounds), hold repair and
       legalization (ns)
     - -1.061
     - -1.879 (189 endpoints): the capped repair went from -0.573 to -1.684
   * - hold at ff after the tree (ns)
     - -0.056
     - -0.077 (95 endpoints) after 145 hold buffers
   * - utilization with the tree (``scripts/check_floorplan.tcl``)
     - 47.9%; the planned-44% item fails
     - 43.3%; every item of the check passes
   * - ``clk`` skew at ss / ff (ns), latest register at ss
     - 0.772 / 0.226, 4.412
     - 0.785 / 0.254, 4.442

The worst path after the tree's repair (``u_trl.g_path[0]...stored_path[0]``
to ``u_trl.c_two[0][4]``) ran through an xnor2_2 that drove 0.100 pF with
1.899 ns of slew after the repair's moves. The same stage from base-20's
placed database with the cap removed (scratch run b20A, 3 threads): the
repair ended at -0.215 ns after 651 rounds, and the stage at -0.469 ns (127
endpoints, TNS -10.1) after hold repair and legalization. A run with the cap
and without buffer removal (b20B) ended as base-20 did, at -1.879 ns. The
flow's setup repairs after placement and after the tree therefore run
uncapped since f93a994; base-20's two placement repairs had ended below the
cap (680 and 833 of 2,000 rounds), so its placed database is also that of
the uncapped flow.

Base-20's global route, with the capped tree repair, ran the stage's 100
extra rounds in 41 minutes at 4 threads and left an overflow of 3 (two on
met3, one on met4, at x 1,573 to 1,732 um and y 1,538 to 1,559 um in
``u_trl``); the stage stopped on it. Its first global route without extra
rounds (scratch, on its tree database) overflowed 30,893 times, with the
same squares of ``u_trl`` hottest as in base-16 (3,624 to 4,156 in the
squares at x 1,000 and 1,500, y 1,250 um). Base-20's placement needs less
area than base-16's, so its re-spread at 0.55 left the north and south
strips partly empty again (the 250 um squares of the row at y 1,750 um
under 41%), and the routability rounds of its re-spread kept none of their
inflation: the placer's wire-density estimate read the same congestion,
1.2267, in each round (GPL-0089).

Re-spreads of base-20's placed database (scratch, 3 to 4 threads; first
global route without extra rounds and without the tree, as in the trials
above):

.. list-table::
   :header-rows: 1

   * - trial
     - HPWL after legalization (m)
     - WNS before the second setup repair (ns)
     - overflow, first global route
   * - base-20 as placed
     - 5.64
     - -0.06
     - 28,661
   * - density 0.50, routability on the estimate
     - 5.85
     - -0.53
     - 26,487
   * - density 0.47, routability on the estimate
     - 6.07
     - -1.02
     - 26,618
   * - density 0.55, routability on a global route (``-routability_use_grt``)
     - 5.79
     - -1.20
     - 22,348

With congestion taken from a global route the re-spread kept 2.96% of
inflation where the route overflowed, and its first global route
overflowed 22% less; spreading the whole core thinner did little. The flow
of 3a7fa39 re-spreads that way (base-21).

Runs on the flow before the slew limit
--------------------------------------

Two runs on the flow of e5f5cc8 (0.5 ns, capped repairs) were stopped once
base-20 had shown the effect of the limit:

- Base-19b (base, 8 threads, from base-16's stitched database): setup
  -0.435 ns after the first setup repair, -0.913 ns after the second
  (capped), -0.858 ns after legalization with 6.29 m of HPWL, -1.516 ns
  after the tree; stopped in the tree's repair.
- Final-7 (final revision, 4 threads, from final-6's stitched database):
  electrical repair +7.4%, setup -1.109 ns after the first setup repair,
  -0.378 ns after the second, -0.307 ns after legalization (HPWL 6.65 m),
  -0.935 ns after the tree (hold -0.076 ns at ff), ``clk`` skew 0.954 ns at
  ss; utilization with the tree 51.3% (``scripts/check_floorplan.tcl`` with
  the final revision's planned 46%: both items fail); stopped in its global
  route's extra rounds.

Base-20's tree database with its first global route's overflow
(``runs/base-20-congestion.png``, ``scripts/layout_png.py`` with
``CONGESTION`` set to the report of the first pass): gcells over capacity in
black over the cell density, SRAMs in blue, registers tinted by unit. The
overflow gathers in round patches inside ``u_trl`` (pink) north-east of the
centre, and in vertical and horizontal stripes over the west-middle and
south-west SRAMs, where only the upper layers pass.

Padding the cells of the overflowing gcells
-------------------------------------------

A scratch session on b20c's tree database padded the 30,425 cells whose
centres lie in an overflowing gcell or next to one (20,796 gcells) by one
site on each side and legalized them (up to 16.3 um of movement, setup
unchanged at -0.47 ns): the first global route overflowed 31,462 times
against 31,107 before. Within the patches every cell is padded, so
legalization has no room to spread them, and the demand is the wire of the
patches' nets, not their cells' pins: local padding is not the fix.

Base-21 and final-8: the flow of 3a7fa39
----------------------------------------

Both from the synthesis of base-20 (base) and final-6 (final revision),
their global placements rerun with the 1.0 ns limit.

.. list-table::
   :header-rows: 1

   * - figure
     - base-21 (8 threads, from base-20's stitched database)
     - final-8 (4 threads)
   * - global placement
     - base-20's (47 minutes)
     - 50 minutes, pre-placement buffering +5.7%
   * - electrical repair after placement
     - +2.5% (3,526 buffers)
     - +2.7% (3,849 buffers)
   * - first setup repair (ns)
     - -2.763 to -0.136
     - to -0.311
   * - re-spread, inflation kept
     - none (the first round's congestion, 1.2202, stayed the least)
     - 3.89%
   * - second setup repair (ns)
     - -3.026 to -0.104 in 893 rounds
     - to -0.297
   * - setup after detailed placement (ns)
     - -0.001 (1 endpoint), HPWL 5.64 m
     - -0.323 (3 endpoints, TNS -0.44), HPWL 6.16 m
   * - setup after the tree (ns)
     - -0.555 before its repair, -0.48 after it, hold repair and
       legalization (162 endpoints, TNS -16.5)
     - -0.593 before its repair, -0.384 after (154 endpoints, TNS -10.7)
   * - hold at ff after the tree (ns)
     - -0.021 (20 endpoints)
     - -0.047 (28 endpoints), 317 hold buffers
   * - utilization with the tree (own check)
     - 43.3%, all items pass
     - 45.8% (planned 46%), all items pass
   * - ``clk`` skew at ss / ff (ns), latest register at ss
     - 0.763 / 0.297, 4.411
     - 0.810 / 0.248, 4.558

Base-21's re-spread kept none of its inflation, so its placement is nearly
base-20's (HPWL 5.642 against 5.642 m). Both revisions now meet the
utilization targets on their tree databases, and setup after the tree is
within 0.5 ns, with the worst paths in ``u_trl`` (base) and
``u_est.u_angle`` (final revision).

Global routes of base-21 and final-8
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - layer adjustment met1, met2
     - extra rounds
     - overflow at the end
     - setup / hold on the route's parasitics (ns)
   * - base-21 (a63832b, 8 threads)
     - 0.45, 0.35
     - 80 of 200, when the router stopped (30 minutes; GRT-0704 "Try reduce
       the layer adjustment from 35% to 18%")
     - 9; the stage stopped on it
     -
   * - scratch, base-21's tree database (4 threads)
     - 0.45, 0.30
     - 48 (15 minutes)
     - 0
     - -2.59
   * - base-22 (75ed3a4, base-21's tree database, 8 threads)
     - 0.45, 0.30
     - 47
     - 0
     - -2.594 (1,149 endpoints, TNS -792) / -0.181 at ff (118)
   * - final-8 (3a7fa39, 4 threads)
     - 0.45, 0.35
     - 36 (10 minutes)
     - 0
     - -1.733 (1,272 endpoints, TNS -627) / -0.147 at ff (156)

More rounds did not bring base-21's route to zero, while 0.05 less taken off
met2 did; the flow takes 0.30 off met2 since 75ed3a4, and base-22 is base-21
routed with it. The final revision's placement routed without overflow
even at 0.35.

Setup on the global route's parasitics is 2.1 ns (base-22) and 1.3 ns
(final-8) worse than the tree's placement estimate. Base-22's worst path,
``u_trl.theta[12][5]`` to ``u_trl.table_operand[1][7]``, crosses an
xor2_4 that drives 0.218 pF with 2.274 ns of slew (2.054 ns of delay) and
a nand3b_4 into 0.156 pF: the placement estimate misses the length of these
nets' routes, and the flow repairs nothing between the tree and the ECO
stage.

Detailed routes of base-22 and final-8
--------------------------------------

Both detailed routes started from their global routes above (base-22 at 8
threads, final-8 at 4, side by side) and were running when this record was
committed; the counts are the router's own (DRT-0199) after each iteration:

- base-22: 133,023 (16 minutes), 87,225, 82,958 and 41,506 (25 minutes)
  after iterations 0 to 3; iteration 0's were mostly shorts on met1
  (53,173) and met3 (22,461) and met1 spacing (18,601). Base-15b at the
  same iterations: 119,029, 71,455, 67,113 and 30,143.
- final-8: 119,998, 68,127 and 64,116 after iterations 0 to 2.

Neither had converged, and no routed database of either exists.
