Base run 9: placement density and layer adjustments, judged at global routing
=============================================================================

Run base-7 routed globally with no overflow, but with no capacity taken off
any layer the guides put 41% of the demand on met1 (392,281 of 947,459), and
the detailed router could not use met1 as the global router had counted it
(``base-7-routing.rst``). Base-8 (density 0.50, adjustments 0.45, 0.35, 0.1
and 0.1) overflowed above ``u_trb.u_surv1``. These trials start from the
frozen RTL's floorplan and power grid (69b3a9b netlist, outline 2,627.06 x
2,020.96 um) and differ only in placement and global-routing settings. Each
ran in a scratch copy of the flow at 4 threads, from ``4_pdn.odb`` to global
routing, with the stage's rule that any overflow stops it.

What lies in the hot stripes
----------------------------

The violations of base-7 lay in two upright stripes, x 1,250 to 1,300 um and
x 1,750 to 1,800 um. The estimated wire density of base-7's placement
(``scripts/layout_png.py`` with ``WIRE=1``: each net's half perimeter spread
over its pins' bounding box) is highest in two blocks of the trellis, x 1,150
to 1,560 um at y 1,200 to 1,380 um, and x 1,640 to 2,050 um at y 830 to 1,120
um, and the stripes run through them. The cell area per 50 um column rises
from 35,000 to 47,000 um2 at x 1,250 um, the western edge of the dense
trellis area, and a 20 um square at x 1,760, y 1,100 um is crossed by 262
nets, 219 of them longer than 150 um: repair buffer nets and trellis nets
such as ``trl_out_word``, ``u_trl.add_sum`` and ``u_trl.theta_step`` (counted
from the nets' bounding boxes with a script that was not kept). The stripes
are the corridors where the trellis's long nets cross its dense core, not a
fault of the grid or of a macro edge.

What fills the region above ``u_surv1``
---------------------------------------

In base-8, the 119 gcells over capacity lay at x 2,097 to 2,539 um, y 814 to
1,414 um. Nearly all the named registers there belong to the trellis
(``u_trl.path``, ``metric``, ``left_metric``, ``theta`` and ``nu``: 1,047 of
1,100), and its cell density is only 0.41. That region is a bay: the keep-out
closes it to the north on met1 to met4, ``u_surv1`` to the south on met1 to
met3, and the decision pins take the east edge, so every net of the trellis
cells there leaves to the west. The overflow was on met3 (160) and met4 (81),
the layers that carry those nets out.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - adjustment met1 to met4
     - setup after the tree (ss)
     - global routing
   * - base-9a
     - density 0.50, routability-driven (the placer inflated cells by
       24% and still reported its target missed, GPL-0089)
     - 0.45, 0.35, 0.1, 0.1
     - +0.030
     - overflow 109 (met3 66, met4 41, met2 2), usage 54.7%, 38 minutes,
       stopped by GRT-0230
   * - base-9b
     - density 0.45, timing-driven only
     - 0.45, 0.35, 0.1, 0.1
     - +0.242 (hold +0.042)
     - overflow 342 in 207 gcells, usage 51.6%, 55 minutes, stopped by
       GRT-0230
   * - base-9c
     - as base-9b, with a 30% density limit over the bay
     - 0.45, 0.35, 0.1, 0.1
     - not reached
     - detailed placement failed (DPL-0036): the legalizer treats the partial
       blockage as a hard one. Stopped once base-9d passed.
   * - base-9d
     - base-9b's placement
     - 0.45, 0.35, 0, 0
     - +0.242 (hold +0.042)
     - **no overflow**, usage 46.3%, 14 minutes 28 seconds

.. code-block:: text

   base-9d, final congestion report
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            519389        308583           59.41%             0 /  0 /  0
   met2            629437        345146           54.83%             0 /  0 /  0
   met3            735948        303506           41.24%             0 /  0 /  0
   met4            516112        153195           29.68%             0 /  0 /  0
   Total          2400886       1110430           46.25%             0 /  0 /  0

In base-9d met1 carries 27.8% of the guides' demand, against 41.4% in
base-7, at 59% of its derated capacity. The adjustments on met3 and met4 took
capacity from the two layers that the bay and the trellis core need, while
the detailed router has few pin-access obstacles there, so base-9d leaves
them whole and keeps the derating on met1 and met2, where pin access takes
tracks. Setup on global-route parasitics is -0.671 ns (55 endpoints, TNS
-10.9 ns), against +0.242 ns after the tree: more than the 0.3 ns aimed for,
which the ECO stage has to recover on extracted parasitics.

.. image:: base-9b-congestion.png

Base-9b after the clock tree: estimated signal-wire density (white none,
black 5 um per um2 and more), with each of the 207 gcells over capacity in
black. They gather at the west mouth of the bay above ``u_surv1`` and along
the east edge. ``base-9a-congestion.png`` is the same for base-9a, whose
routability-driven spreading moved the density peaks but added 14% of
estimated wire (7.31 m against 6.39 m in base-8).

Detailed routing of base-9d
---------------------------

The route stage of 4078374 (the router to its own end, failing on any
violation) took base-9d's global route at 8 threads. For its first three
iterations a second run of the same placement, without antenna repair at
global routing, shared the machine (96,650 and 52,934 violations after its
first two iterations; it was stopped). The router converged with no
violation after its iteration 22, in 2 hours 8 minutes:

.. code-block:: text

   detailed routing: violations after each iteration: 109562 60936 56660 18375 7600 4163 2749 2041
   1541 1289 529 325 170 89 44 18 17 17 10 9 8 8 0
   Total wire length = 8032255 um (met1 2385021, met2 2553481, met3 2094099, met4 999561)
   Total number of vias = 1239065

Against base-7, whose first iteration left 327,006 violations and whose
second cleared under 7% of them, the first iteration left a third as many
and the router then cleared them. met1 carries 30% of the wire (41% in
base-7) and met3 and met4 38% (23%). The stage's antenna check then found
208 nets over a ratio. Its first antenna round put in 961 diodes, and
their reroute started again at 12,498 violations and converged to none after
the router's iteration 16, leaving 42 nets over a ratio:

.. code-block:: text

   antenna round 1, violations after each iteration: 12498 4364 3907 1721 904 642 528 408 224 196 118 95 38 13 13 13 0

The second round was running when the session's work stopped, so this
database was not saved and has not been through fill, GDS or sign-off. Each
antenna round on the routed database costs a route of its own, here about
35 minutes.

This route is a scratch run on the frozen RTL's netlist, with the clock
tree of base-7's flow and without the ECO stage; setup was -1.059 ns on
global-route parasitics after antenna repair (58 endpoints). It shows that
the placement and global-routing settings now committed let the router
converge. The routed base that sign-off judges has to come from `make
signoff` at a commit on main.

Run base-10: the committed settings on the new RTL
--------------------------------------------------

A scratch checkout of 8e82701 (RTL of 990ba86, settings by stage, density
0.45 and the adjustments of base-9d) ran ``make THREADS=4 groute`` from an
empty build in 72 minutes. Setup at ss was +0.429 ns after placement and
+0.055 ns after the clock tree (hold +0.045 ns at ff). Global routing had
no overflow (45.4% usage, 4 minutes 47 seconds), and setup on its
parasitics was -0.779 ns (64 endpoints). Antenna repair then took the cells
from 145,788 to 168,025, after which setup was -0.932 ns (130 endpoints, TNS
-23.9 ns) and hold -0.023 ns at ff (1 endpoint). It was not routed further,
and its clock tree is the one before the clock-tree rework of 55ac869.

Run base-11: the reworked clock tree on the new RTL
---------------------------------------------------

The same scratch checkout, moved to becdf23 (the clock tree of 55ac869 and
the read-data buffers), ran ``make THREADS=4 groute`` again; global
placement started over, since a stopped earlier attempt had let make delete
its database. Setup at ss was +0.429 ns after placement, with 224 read-data
buffers beside the SRAMs, and +0.030 ns after the tree, with hold +0.038 ns
at ff after 49 hold buffers (975 in base-7). The tree met every budget of
``scripts/clock_report.tcl`` on placement parasitics:

.. code-block:: text

   clock  corner registers    min_ns   mean_ns    max_ns   skew_ns
   clk    slow      14614     2.514     2.699     2.899     0.386
   clk    fast      14614     1.000     1.068     1.158     0.158
   hclk   slow         92     0.844     0.848     0.852     0.008
   u_trb.u_surv2.u_macro      slow      2.831     2.736     0.094     2.615     0.215
   every clock within its budget

Global routing then had no overflow (45.4% usage, 6 minutes 10 seconds),
and its antenna repair was still running when the session's work stopped.
