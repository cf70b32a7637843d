Base run 13: routing with locked antenna repair, and the wire models
======================================================================

Base-13 is a scratch run of the current RTL (990ba86) from base-11's clock
tree, the same database that base-12 routed. It ran the flow of 511c943:
antenna diodes at global routing placed with every other cell locked, a route
stage that saves the router's converged result, and antenna rounds moved to
the ECO stage. The stages were started by hand with the Makefile's commands
at 8 threads, so that the earlier stages were not rerun.

Global routing (trial grt-lock)
-------------------------------

Global routing itself is the same as base-12's (no overflow, 45.43% usage).
Base-12's antenna repair legalized every cell around its diodes; in its first
iteration 11,647 diodes moved cells and 40,749 nets were routed again. With
the placed cells locked (``repair_antennas_in_place`` in
``flow/route_common.tcl``) only the diodes are placed and only the repaired
nets are routed again:

.. list-table::
   :header-rows: 1

   * - global routing
     - base-12 (cells free)
     - grt-lock (cells locked)
   * - diodes in five iterations
     - 20,424
     - 19,113
   * - nets routed again in the first iteration
     - 40,749
     - 2,578
   * - nets over a ratio after the repair
     - 14
     - 18
   * - setup at ss after the repair (estimate)
     - -0.997 ns (16 endpoints)
     - -0.086 ns (5 endpoints)
   * - hold at ff after the repair (estimate)
     - -0.061 ns (49 endpoints)
     - -0.092 ns (17 endpoints)
   * - stage time
     - 13 minutes at 8 threads
     - 11 minutes at 4 threads

The estimates in this table used the technology LEF's wire models, which
the extraction below shows to be about half the real capacitance.

Detailed routing
----------------

The router converged with no violation after its iteration 21, in 1 hour 52
minutes at 8 threads (base-12: iteration 28, 3 hours 11 minutes),
with 7.78 m of wire and 1,220,201 vias::

    detailed routing: violations after each iteration: 99926 55832 52059 14424
    6254 3552 2319 1617 1210 987 472 244 151 125 107 77 46 64 5 3 3 0

    Total wire length on LAYER met1 = 2299565 um.
    Total wire length on LAYER met2 = 2461870 um.
    Total wire length on LAYER met3 = 2004356 um.
    Total wire length on LAYER met4 = 1012125 um.

check_antennas then found 187 nets (226 pins) over a ratio, for the ECO
stage's antenna rounds.

The router's violations after iteration 4 (6,254: 3,088 met1 shorts, 2,221
met1 spacing, 491 met2 shorts, 376 met2 spacing) lie in ``u_trl``: the
densest 100 um squares are x 1,400 to 1,800 um, y 1,400 to 1,700 um, and x
1,900 to 2,100 um, y 900 to 1,300 um, where the trellis's lookup, select and
first-stored registers sit. The cell area there is not the highest of the
core (0.50 to 0.56 of each square, against 0.63 at the densest), but the pin
count is: 1,963 to 2,148 signal pins a 100 um square, the highest of the
core. The picture (``base-13-route-iteration-4.png``, drawn by
``scripts/layout_png.py`` with the router's report in place of a congestion
report) shows each violation as a black dot on the placement.

.. image:: base-13-route-iteration-4.png

Extraction against the estimates
--------------------------------

The ECO stage extracted both corners of the routed database. Setup at ss on
the extracted parasitics read **-5.035 ns** (1,173 endpoints, TNS -1,575
ns), with 8,039 slew misses, where the flow's estimate at global routing of
the same placement had read -0.086 ns. The worst path starts behind a
clock-gate feed, a ``clkbuf_4`` that drives 264 fF to ``u_trl``'s phase
gate with 1.21 ns of slew, and ends behind a ``buf_2`` that drives 354 fF.

The cause is the wire model of every estimate before extraction. The flow
took each layer's resistance and capacitance from the technology LEF, which
gives 0.076 to 0.086 fF/um on met1 to met4 and no via resistance. Fitting
the extracted SPEF of 45,227 signal nets of 20 um and more against their
routed length on each layer and their vias (``scripts/wire_lengths.py`` and
``scripts/rc_fit.py``, ``make rc_fit``) gives, at the slow corner:

.. list-table::
   :header-rows: 1

   * - layer
     - LEF (fF/um)
     - fitted (fF/um)
     - LEF (ohm/um)
     - fitted (ohm/um)
   * - met1
     - 0.085
     - 0.202
     - 0.89
     - 1.67
   * - met2
     - 0.078
     - 0.174
     - 0.89
     - 1.67
   * - met3
     - 0.086
     - 0.233
     - 0.16
     - 0.23
   * - met4
     - 0.076
     - 0.209
     - 0.16
     - 0.23

with 15.7, 0.55, 0.39 and 0.16 ohm a cut on mcon, via, via2 and via3; the
median error is 7.9% for capacitance and 0.3% for resistance (fast corner:
6.5% and 0.3%). With the fitted figures in ``flow/settings/layers.tcl``
(309ac63), the same placement estimates -4.43 ns (1,583 endpoints) at global
routing and -1.84 ns (694 endpoints) with placement parasitics, against
-0.086 and +0.030 ns before. Every repair before extraction (global
placement's, the clock tree's, the clock stage's) had therefore worked on
wires at about half their load, and the clock tree's balance was judged on
them too.

The ECO stage on this database
------------------------------

Electrical repair resized 7,286 cells and put in 144 buffers, which took the
setup miss from -5.035 to -2.496 ns; setup repair (1,889 moves, 133 clones)
left -0.571 ns on 353 endpoints, but on nets whose extracted parasitics the
repair had replaced with no estimate at all (EST-0027), so that figure is
too good. Hold repair put in 509 buffers. The stage then had 8,720 new or
resized cells and 20,187 nets to route again, and its incremental global
route stayed in its rounds of widening the set of rerouted nets for 13
minutes before it was stopped. The ECO stage now lets that route leave
overflow to the detailed router (309ac63), which must converge.

Since this layout was placed and its tree built on the wrong wire models, it
is not carried further through the ECO stage: base-14 rebuilds the base with
the fitted models from an empty build. The routed database without the ECO
stage went on to finish, GDS, corners and a whole sign-off run, for the
checks that do not depend on timing closure (below).

Sign-off of the route without the ECO stage
-------------------------------------------

``signoff run signoff/demod.toml`` on the finished layout of the converged
route (fill, GDS, corners; no ECO stage, so no antenna rounds) took 42
minutes. It is the first whole run on a converged route:

.. list-table::
   :header-rows: 1

   * - check
     - base-7 (capped router, after its ECO stage)
     - base-13 (converged, no ECO stage)
   * - routing
     - 46,712 violations
     - passes (only the stale pending row fails)
   * - drc
     - 62,604 markers in 20 rules
     - passes (as above)
   * - lvs
     - 2,817 shorts
     - passes (as above)
   * - antenna
     - 692 nets
     - 187 nets (worst ratio 1,168.65 against 400, met3)
   * - setup at ss
     - -4.502 ns
     - -5.062 ns (1,176 endpoints)
   * - hold at ss, tt, ff
     - -0.079, -0.239, -0.204 ns
     - -0.604, -0.343, -0.213 ns
   * - slew over 0.5 ns at ss
     - 15,862 pins
     - 50,549 pins (worst 4.258 ns, ``u_trb.u_surv0`` ``din0[17]``)
   * - clock-pin slew at tt
     - 408 ps, 375 pins
     - 513 ps, 351 of 14,706 pins
   * - rtl
     - registers item failed
     - registers item fails: 1,795 of 13,697 differ, unpacked arrays named by element and bit in the check's reader and by flat bit in synthesis

Bench, coverage, mutants, gatesim (24 of 24 on the routed netlist), equiv,
structure, crossings, constraints, sdc, exceptions, corners, parasitics,
placement, macros, grid, power (200.6 mW) and ir pass. The record check
fails, since this run's figures were not recorded and differ from base-7's
in ``runs/signoff.csv``. The timing and electrical misses follow from the
wire models above, so they are not repaired on this layout.

Final revision, run final-3
---------------------------

Beside base-13, ``make final_flow`` took the final revision on from final-2's
placement with the same flow. Its clock tree came out as final-2's (``clk``
skew 0.559 ns at ss), which the clock stage now reports as a warning
(4e813b6), so that the layout goes on to be routed and the budgets are
judged on the final layout. Global routing had no overflow (48.3% usage,
after 42 extra iterations against the base's 27). The first antenna
iteration's incremental reroute of 2,546 nets then routed nine times in 50
minutes without finishing, since each round that leaves overflow widens the
set of nets to route again; with overflow left to the detailed router
(0e78fbc) the five iterations took minutes and put in 17,449 diodes. Setup on
the estimates read -1.115 ns and hold -0.324 ns (99 endpoints) after the
repair. The detailed router began with 109,028 violations after its first
iteration and was stopped there, once base-13's extraction had shown the
wire models to be wrong.
