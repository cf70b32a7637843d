Base run 15: where the estimates lost setup, and three placements
=================================================================

Base-14 (``runs/base-14-placement.rst``) read -0.087 ns of setup at ss after
the clock tree and -2.189 ns on the global route's parasitics, and its tree
missed the clock budgets. This record takes each loss apart on base-14's
databases, then places the current synthesis (5864181) three ways with the
fixes that the diagnosis supports. Every trial ran in a scratch worktree at
4 threads.

Global routing against the placement estimate
---------------------------------------------

A scratch session routed base-14's tree database as the flow does, and
compared each net's capacitance at ss on the placement estimate and on the
global route's parasitics (167,254 nets):

- The global route's nets carry 3,239 pF in all against 2,571 pF estimated,
  1.26 times; the median ratio for nets over 20 fF is 1.21.
- Most of that ratio is the wire model. The placement estimate used met2's
  figures alone (0.174 fF/um at ss), the lightest of the four layers, while
  base-13's routed signal wire lies 29.7% on met1, 32.0% on met2, 25.7% on
  met3 and 12.6% on met4, whose weighted mean is 0.202 fF/um.
- The rest is detours: 342 nets carry more than twice their estimate and over
  100 fF (63.5 pF more in all). They cluster west of ``u_trb.u_surv1`` and
  ``u_surv0`` (x 1,750 to 2,250 um, y 750 to 1,000 um), west of
  ``u_pbuf.u_bank0`` and at the south end of ``u_trb.u_surv2``. The worst,
  ``net104920``, joins two repair buffers 482 um apart straight across
  ``u_surv1`` (x 2,284 um, y 458 and 940 um): 86 fF estimated, 766 fF
  routed, since its guides leave the channel to the west and come back over
  x 1,635 to 2,608 um and y 455 to 1,539 um, about 3.8 mm of wire. The
  router removed its overflow in 23 extra rounds by such detours.

Fixes, judged on the same tree database:

.. list-table::
   :header-rows: 1

   * - global routing
     - setup at ss (ns)
     - TNS (ns)
   * - as in base-14
     - -2.189
     - -457
   * - with ``-resistance_aware`` (long nets to met3 and met4)
     - -1.261
     - -303
   * - the same, then antenna repair around locked cells (11,748 diodes, 3 nets left)
     - -1.484
     - -379

The antenna repair read -1.484 ns with and without ``-allow_congestion`` on
this route; in base-14, without ``-resistance_aware``, it had fallen to
-3.944 ns. The flow now routes with ``-resistance_aware`` and estimates
every signal wire before routing with the layers' figures weighted by
base-13's shares (``flow/settings/layers.tcl``, written by
``scripts/rc_fit.py``).

Clock gate feeds
----------------

On base-14's global route the worst setup path was launched through a gate
feed, a clkbuf_4 beside the tree's second level that drove 53 clock-gate
pads over 0.367 pF with 1.66 ns of slew and 1.62 ns of delay at ss. Two
trials rebuilt base-14's tree from its placement, both with the weighted wire
model:

.. list-table::
   :header-rows: 1

   * - clock stage
     - ``clk`` skew ss / ff (ns)
     - latest register ss (ns)
     - setup after the stage (ns)
   * - base-14 (met2 wire model)
     - 1.202 / 0.346
     - 4.749
     - -0.087
   * - every feed a clkbuf_16, repeaters every 400 um on feed wires
     - 1.384 / 0.398
     - 5.501
     - -0.408
   * - feeds sized by their load (clkbuf_4, 8 or 16)
     - 0.866 / 0.312
     - 4.562
     - -0.542

Strong feeds everywhere loaded the nets above them, and the free registers
came 0.19 ns later at ff. Sizing each feed by its load (``cts_feed_sizes``)
took the skew at ss from 1.202 to 0.866 ns; it is still over the 0.50 ns
budget. The setup figures of the two trials are on the heavier wire model
and base-14's placement, so they are not comparable with base-14's.

Cell area
---------

Base-14's tree database holds 1,788,783 um2 of standard cells: 404,000 um2
of buffers (22.6%; 34,168 buf_2, 14,810 buf_4, 5,084 buf_12 and buf_16),
859,000 um2 of logic (163,000 um2 of it in drive 4) and 442,000 um2 of
flops. The repair before placement (``-buffer_gain 4``) adds 164,000 um2,
13.5% of the synthesized area, and the two timing-driven repairs inside
global placement keep the cells that they upsize on the still crowded
placement. Placing without timing and repairing once afterwards (scratch
sessions on the current synthesis with the flow of 7ffbe9a, whose signal
wire model was still met2's; base-14's own synthesis was the one before
5864181):

.. list-table::
   :header-rows: 1

   * - global placement
     - cells after repair (um2, taps included)
     - setup after repair (ns)
     - HPWL (m)
   * - timing-driven, density 0.45 (base-14)
     - 1,753,743
     - -0.456
     - 6.10
   * - without timing, density 0.45, then repair_design
     - 1,576,143
     - -4.484
     - 5.60
   * - without timing, density 0.60, then repair_design
     - 1,539,335
     - -4.057
     - 4.98

Each repair_design took 41 to 44 minutes on one core.

Two more sessions from base-15b's power-grid database, with the weighted
wire model, placed at 0.55 without timing and then ran repair_design. With
the repair before placement, repair_design left 1,583,411 um2 of cells
(taps included) and -6.338 ns of setup after 49 minutes, against 1,774,000
um2 that base-15b's timing-driven placement left (1,716,198 um2 placed and
58,362 um2 of taps). Without it, setup before repair read -168.2 ns (the
nets with hundreds of loads unbuffered), and repair_design had not ended
after 95 minutes when this record was written.

A fourth placement, base-15d, runs the timing-driven placement at 0.55 with
its repairs virtual (``-keep_resize_below_overflow 0``), so that they only
weight the nets, and repairs in the placement stage as base-15c does. Its
global placement took 102 minutes at 4 threads and left 5.12 m of HPWL (5.62
m in base-15b) with no cell added. In its placement stage repair_design
added 7.5% of area (13,686 cells resized, 12,716 buffers in 11,215 nets),
against the 22.3% that base-15b's timing-driven repairs kept, and setup
read -2.359 ns before setup repair (base-15c: -4.882 ns at that point).
The setup repair was running, and the run was stopped there; its
utilization with a tree is not measured.

Three placements of the current synthesis
-----------------------------------------

All three take the weighted wire model, resistance-aware global routing and
feeds sized by load (the flow of 8788cc3), and differ only in global
placement:

- base-15a: timing-driven at a density of 0.45, as before;
- base-15b: timing-driven at 0.55;
- base-15c: routability-driven without timing at 0.60, then repair_design
  and up to 2,000 setup repair moves in the placement stage.

.. list-table::
   :header-rows: 1

   * - figure
     - base-15a
     - base-15b
     - base-15c
   * - HPWL after global placement (m)
     - 6.12
     - 5.62
     - 5.40
   * - area added inside global placement
     - 24.2%
     - 22.3%
     - none (repair in the next stage: +8.3%)
   * - setup after global placement (ns)
     - -1.186
     - -1.262
     - -17.234 (before any repair)
   * - setup after detailed placement (ns)
     - -1.059
     - -1.325
     - -1.315
   * - setup after the tree (ns)
     - -1.243
     - -0.820
     - -2.133
   * - utilization with the tree (``check_floorplan.tcl``)
     - 52.5%
     - 51.5%
     - 48.6%
   * - ``clk`` skew at ss / ff (ns)
     - 0.832 / 0.289
     - 0.834 / 0.296
     - 0.989 / 0.301
   * - latest ``clk`` register at ss (ns)
     - 4.484
     - 4.403
     - 4.589
   * - global routing
     - no overflow, 6 min
     - no overflow, 17 min
     - stopped after 42 extra rounds (30 min)
   * - setup on the global route (ns)
     - -1.750
     - -1.513
     - 
   * - setup after antenna repair (ns)
     - -1.755 (9 nets left)
     - -4.916 (11,408 diodes, 21 nets left)
     - 

.. image:: base-15b-placement.png

Base-15b's global-routed placement (``scripts/layout_png.py``): SRAMs in
blue, cell density in grey, registers tinted by unit, the keep-out in the
north-east corner. At a density of 0.55 the cells leave the north-west
corner above ``u_trb.u_surv2``, the south-west strip and the south centre
free.

Base-15c used the least area but lost the most setup in the tree stage, and
its global route had not removed its overflow after 42 extra rounds and 30
minutes, when it was stopped for base-15b's route. Its repair after the tree
is capped at 200 moves (``setup_repair_iterations``), a cap set when the RTL
missed by 4 ns.

Antenna repair at global routing
--------------------------------

Base-15b's antenna repair took setup on the global route's parasitics from
-1.513 to -4.916 ns. It found 2,391 nets over a ratio, put in 431 jumpers
and 11,408 diodes in five iterations, and routed 2,025, 1,669, 488, 255 and
172 nets again. The rerouted nets detoured around the congested regions: the
worst path runs through ``place116279``, a buf_4 whose net grew to 1.078 pF,
with 3.48 ns of wire delay to a mux select. On base-14's less crowded route
the same repair had cost 0.22 ns. Global routing now leaves the antennas to
the ECO stage's rounds on the routed wires (``groute_antenna_repair``, 677e785),
where the detailed router joins each diode, and base-15b's global route was
run again without the repair (-1.513 ns, no overflow, 17 minutes, 10.59 m
of guides, met1 54.0% and met4 33.2% used), and its detailed route started
at 10 threads. After iterations 0 to 8 it had 119,029, 71,455, 67,113, 30,143, 18,702, 13,587, 10,925, 9,139 and 7,597 violations, about 13 minutes an iteration
(base-13: 99,926 after iteration 0 and 6,254 after iteration 4), and it was
stopped unconverged. No routed database of base-15b
exists.

Final revision, final-5
-----------------------

The final revision through the same flow at density 0.45 (timing-driven),
stopped in global routing for base-15b's route: setup -1.065 ns after the
tree, ``clk`` skew 1.193 ns at ss and 0.459 ns at ff, utilization with the
tree 54.8% against 48%.

The ECO stage on base-13's route
--------------------------------

The ECO stage ran on base-13's routed database with the fitted models (flow
of 8788cc3 and then dd7aebf). On the extracted parasitics setup was -5.035
ns; repair_design took it to -2.686 ns (8,039 slew misses repaired, 4,354
buffers) and setup repair to -0.909 ns (1,362 cells upsized, 96 cloned,
1,000 moves), and 57 buffers repaired hold. 13,010 cells were new or
resized and 24,971 nets lost their wires. The incremental global route of
those nets did not end (stopped after 35 minutes with 50 rounds against
overflow and after 15 with 5); a whole global route took about 15 minutes
and left overflow, which the ECO stage now uses (dd7aebf). Its detailed
route began with 94,277 violations after iteration 0 (25 minutes at 4
threads) and 22,752 after iteration 1 (14 minutes), about the course of a
route from scratch, and was stopped for base-15b's route. An ECO of this
size costs a whole detailed route; a placement whose estimates hold leaves
the ECO less to do.
