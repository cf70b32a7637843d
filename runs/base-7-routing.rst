Base run 7: detailed routing
============================

Run base-7 (RTL of the freeze, 69b3a9b) routed globally with no overflow
(``base-7-placement.rst``). This record covers what came after.

Uncapped detailed routing
-------------------------

The route stage as committed up to 33e3848 let the router run to its own
end. Its first iteration (iteration 0, 8 threads) took 39 minutes and left
327,006 violations, nearly all of them shorts and spacing on met1 and met2:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    774      0     19      0     53      0      0      0
   Metal Spacing        0      0  34452      0   7773      0   2377      0     17
   Min Hole             0      0     71      0      3      0      0      0      0
   NS Metal             0      0     22      0      0      0      0      0      0
   Recheck            204      0  10629      0   4699      0   1302      0    330
   Short                0     22 209027    267  45145     19   9060      5    736

The second iteration had brought them only to 312,448 at 80% of its
windows after 30 minutes, when the run was stopped. The windows over the
empty strip along the south edge of the core had none; the rest are spread
over the placed area, where the placement density is 0.60 against 43.6% for
the core as a whole (``base-7-placement.png``). The global route gave met1
38.7% of its capacity and met2 33.3%, since no capacity was taken off any
layer, and the router's guides therefore ask for more met1 than the cells'
pin access leaves.

Layer adjustments at global routing
-----------------------------------

Two global routes of the same database with capacity taken off the layers
(run in a scratch copy of the flow, 3 threads each) were stopped after
35 minutes, still in the router's extra iterations to remove overflow:

.. list-table::
   :header-rows: 1

   * - adjustment met1, met2, met3, met4
     - extra iterations when stopped
     - without adjustment
   * - 0.45, 0.35, 0.1, 0.1
     - 35 of 100, about 1 minute each
     - 17 in all, 2 minutes 19 seconds for the router
   * - 0.6, 0.45, 0.2, 0.15
     - 30 of 100
     -

At a placement density of 0.60 the placed area has no room for the guides
to leave met1, so the next trial lowered the density.

Run base-8 (scratch): density 0.50 with layer adjustments
---------------------------------------------------------

A scratch copy of the flow (6 threads) placed the same netlist at a
placement density of 0.50 and routed globally with adjustments of 0.45,
0.35, 0.1 and 0.1 on met1 to met4. Setup WNS was +0.319 ns after placement
and +0.175 ns after the clock tree at ss, and hold +0.041 ns at ff. The
router ran all of its extra iterations (53 minutes 52 seconds) and ended
with overflow, so the stage stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            519331        296961           57.18%             1 /  0 / 36
   met2            629437        353221           56.12%             0 /  1 / 27
   met3            652560        308241           47.24%             2 /  1 / 160
   met4            441804        156438           35.41%             1 /  2 / 81
   Total          2243132       1114861           49.70%             4 /  4 / 304

All 119 gcells over capacity lie in x 2,000 to 2,600 um, y 800 to 1,400
um, along and above the north edge of ``u_trb.u_surv1`` (placed at x
2,136, y 528 um, the upper SRAM of the east column). The met1 demand fell
from 392,281 to 296,961 against base-7. Which units' cells fill that region
was not measured; that, and room above the east column, are what the next
floorplan has to settle.

Capped detailed routing
-----------------------

To reach GDS and a whole sign-off run in this state, the route stage caps
the router at iteration 1 (commit 2a2fc8f; ``-droute_end_iter`` names the
last iteration, so iterations 0 and 1 run) and skips the antenna rounds while
violations remain; the ECO stage stops after iteration 0 (994588d). The run
was started from the text of 2a2fc8f; 994588d changed only a comment and a
log line in the route stage.

The capped route (8 threads) took 1 hour 18 minutes in the router and ended
with 305,594 violations after iteration 1, against 327,006 after
iteration 0:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        944      0     20      0     24      0      0      0
   Metal Spacing        0  35624      0   7938      0   2775      0     16
   Min Hole             0     15      0      2      0      0      0      0
   NS Metal             0      4      0      0      0      0      0      0
   Recheck              0      9      0      5      0      4      0      0
   Short                0 210492     94  39533      6   7502      5    582

   Total wire length = 7021809 um, met1 2849449, met2 2554146, met3 1193413, met4 424800
   Total number of vias = 1169187

The router's DRC report (``-output_drc``) held only 21,132 entries, which the
first version of the stage's count read as the number of violations; the
stage now takes the count from the router's own message (DRT-0199), which
fails when it is missing.

Where the violations are
------------------------

.. image:: base-7-routing.png

The picture (``scripts/layout_png.py`` with ``VIOLATIONS`` set to sign-off's
``routing/violations.txt``) draws each of sign-off's 50,855 routing
violations as a black pixel over the placement (fill and decap cells left
out). They lie inside the placed area, densest in two upright stripes: x
1,250 to 1,300 um (8,143 in those 50 um) and x 1,750 to 1,800 um (8,215).
The first runs just east of the east edges of ``u_mf.u_table`` and
``u_trb.u_surv2`` (x 1,235 um); what the second follows has not been
found. Only 2,449 of them involve a supply net.

Outline from the routed area
----------------------------

``scripts/outline.tcl`` on the routed database (without the ECO stage)
counts 1,552,215 um2 of standard cells (fill and decap aside), 1,616,466
um2 of macros and 84,100 um2 of keep-out in the core, and gives a die of
2,630.07 x 2,023.13 um (5,320,974 um2, 1.30:1) for 44% utilization. The
frozen outline, 2,627.06 x 2,020.96 um, is 3.0 um narrower and 2.2 um lower,
and that database fills it to about 44.2%. The frozen outline was kept.

ECO stage on the capped layout
------------------------------

``make eco`` (extraction per corner, then ``flow/eco.tcl``; run from the
text of 994588d, whose only difference from the committed stage is how the
violations are counted) on the capped layout:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - timing on extracted parasitics, before repair
     - setup -3.05 ns at ss (1,001 endpoints, TNS -1,145 ns); hold -0.087 ns
       at ff (131 endpoints); ``hclk`` +6.78 ns
   * - ``repair_design``
     - 8,326 slew, 72 capacitance and 7 fanout violations; 7,554 cells
       resized, 71 buffers
   * - setup repair (``RSZ`` estimate; nets that it changed fall back to
       wire-load models, EST-0027)
     - -2.324 to -0.268 ns; 1,031 cells sized up, 88 cloned, 118 pin swaps;
       163 endpoints still missing
   * - hold repair
     - -0.279 to +0.050 ns, 325 hold buffers
   * - legalization of the 8,598 new or resized cells
     - largest move 178.6 um
   * - incremental global route of 20,216 nets
     - 33 minutes
   * - detailed route, iteration 0 only
     - 1 hour 24 minutes; 584,284 router violations (388,877 met1 shorts,
       103,732 met2 shorts); 7,537,850 um of wire

On a layout that the router has left dirty, the ECO stage's routing starts
its iteration 0 over every window with violations, and it nearly doubled
them. The stage is meant for a converged route; on the capped base it
trades routing for timing.
