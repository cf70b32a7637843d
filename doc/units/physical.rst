Physical design
---------------

The block is one flat level on sky130_fd_sc_hd with the seven SRAM macros
around its edges and the logic in the middle, so the data flows west to east:
the sample buffer on the west edge, the estimator beside it, the equalizer and
matched filters in the centre, the trellis between the survivor memories and
the decision port on the east edge. The flow is our own Tcl, one script a
stage under ``flow/``, driven by ``make``. Every figure below names the run
that produced it, and the runs are described under ``runs/``.

Outline
~~~~~~~

Utilization is the standard-cell area (logic, buffers, taps and the clock
tree, without fill and decap) over the core less the macros and the part of
the keep-out inside the core. The outline is sized so that this comes to 44%:

    core = standard-cell area / 0.44 + macros + keep-out in the core

The die is 1.3 times as wide as it is high, with a 10 um margin to the core on
every side, rounded up to whole rows (2.72 um) and sites (0.46 um).

Until the RTL is frozen the floorplan takes the cell area as a growth factor
(1.50) times the synthesized area, and at the freeze ``scripts/outline.tcl``
computes the outline from the routed cell area. For the RTL of commit 35b37ad
it gave 2,710.32 x 2,086.24 um from the 1,695,680 um2 of run ``base-4`` after
the clock tree. That outline was withdrawn before any run used it, because the
size check on the same run called for the trellis change of commit 69b3a9b,
which takes about 9,700 cells out. The outline is frozen from the routed area
of the netlist with that change.

The synthesized design is 2.9 times the planned 38,000 cells, so the outline
is much larger than the plan's 1,890 x 1,450 um. The breakdown by unit is in
the synthesis records.

Macros
~~~~~~

The floorplan script finds each macro by its instance name, takes its size
from its LEF and computes its place from the core edges. The west column is
placed first. ``place_macro`` then moves each macro by up to half a micron so
that its pins sit on the routing grid, so every neighbour is placed from where
the column actually landed, with a guard of 1 um on top of the 60 um channel.
No macro is turned by 90 degrees, so the met4 supply pins of all of them stay
upright under the met5 straps. Port 0 of each macro faces the core.

.. list-table:: Macro places in the outline computed for 35b37ad
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_pbuf.u_bank1``
     - R180
     - 10.67, 11.03
     - 693.77, 427.57
   * - ``u_pbuf.u_bank0``
     - MY
     - 10.67, 579.51
     - 693.77, 996.05
   * - ``u_est.u_gram``
     - MY
     - 10.67, 1,656.63
     - 693.77, 2,073.17
   * - ``u_mf.u_table``
     - MX
     - 755.35, 11.03
     - 1,235.13, 408.53
   * - ``u_trb.u_surv2``
     - R0
     - 755.35, 1,675.67
     - 1,235.13, 2,073.17
   * - ``u_trb.u_surv0``
     - MX
     - 2,219.99, 11.03
     - 2,699.77, 408.53
   * - ``u_trb.u_surv1``
     - MX
     - 2,219.99, 470.71
     - 2,699.77, 868.21

Every macro stands at least 10.55 um from the die edge. The narrowest
channels are 61.6 um (``u_bank1`` to ``u_table`` and ``u_gram`` to
``u_surv2``) and 62.2 um (``u_surv0`` to ``u_surv1``). The west edge keeps
151.9 um between ``u_bank1`` and ``u_bank0`` for the sample pins.

The keep-out for the chip's process monitor is the 300 x 300 um north-east
corner of the die, from (2,327.06, 1,720.96) in the frozen outline. It holds a hard placement
blockage and routing obstructions on met1 to met4. The rows that reach into
it are cut back to its west edge, so neither cells, taps nor met1 rails enter
it. Only the met5 straps of the grid cross it.

Pins
~~~~

Pins are spread evenly over the free stretch of their edge, in a fixed order,
and put on routing tracks (met3 on the west and east edges, met2 on the
south edge). Their places depend only on the macro places, so a netlist
change moves no pin.

.. list-table:: Pins in the outline computed for 35b37ad
   :header-rows: 1

   * - edge
     - stretch (um)
     - pins
     - pitch (um)
   * - west, between ``u_bank1`` and ``u_bank0``
     - y 427.57 to 579.51
     - ``smp_valid``, ``smp_ready``, ``smp_sop``, ``smp_data[31:0]``
     - 4.2
   * - east, between ``u_surv1`` and the keep-out
     - y 868.21 to 1,786.24
     - ``dec_ready``, ``dec_valid``, ``dec_sop``, ``dec_eop``,
       ``dec_err``, ``dec_data[7:0]``
     - 65.6
   * - south, between ``u_table`` and ``u_surv0``
     - x 1,235.13 to 2,219.99
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``hclk``, ``hresetn``, ``irq``, the AHB-Lite slave
     - 8.95

The clocks and resets enter on the south edge with the bus, near the middle
of the die, where the clock trees start.

Power grid
~~~~~~~~~~

The grid has met1 rails on every row (0.48 um), met4 straps upright and met5
straps across, both 1.6 um wide at a 54.4 um pitch. The met5 straps are the
block's supply pins (``VPWR``, ``VGND``), fed at both ends by the chip's grid.
The SRAMs' ``vccd1`` and ``vssd1`` are on the same nets, and their met4 rings
meet the met5 straps that cross them. Signals use met1 to met4, so the met4
straps are kept sparse: each pair blocks six of the 59 met4 tracks in a
pitch, about a tenth.

The drop limit is 3% of 1.80 V, or 54 mV, on each rail at the typical corner,
counting 4 mW for each SRAM (28 mW in all). Most of the drop is along the met5
straps, since each rail has one of them every 54.4 um and the met4 and met1
pieces below them are short. A met5 strap has 0.0285 ohm a square, so at
1.6 um it has 17.8 mohm/um and 44.6 ohm over the 2,508 um of core width. Fed
at both ends and loaded evenly, it drops I R / 8 at its middle. The 35 straps
of a rail therefore stay within 54 mV up to 9.7 mA each, 340 mA in all, which
is about 600 mW of block power.

We have no real power figure yet. Sign-off takes it from the workload
simulation on the final netlist. A vectorless estimate on the placed database
of run ``base-2`` (``report_power`` at tt_025C_1v80, activity 0.1 on every
input) gives 1.02 W, 0.91 W of it combinational, which would break the budget.
That estimate propagates 0.1 through the multiplier trees and is an upper
bound rather than a forecast. If the workload power comes out above about
500 mW, the met5 straps are widened to 3.2 um, which halves their drop and
does not touch the signal layers. The IR check has not been run.

Clocking
~~~~~~~~

``clk`` and ``hclk`` enter on the south edge and each get a tree of their own
after placement, on met3 and met4 (``flow/cts.tcl``). A ``clkbuf_16`` beside
each clock pin drives the trunk to the top buffer of its tree, near the centre
of the registers. Below it the tree builder makes an H-tree with leaf clusters
of about 20 flops within 60 um. The clock stage then corrects two things in
it:

- A register that ends up alone in its cluster is hung on the branch buffer
  above, a level early. It gets a leaf buffer of its own.
- The last branch level drives every leaf cluster in its square, from 1 to 20
  of them (2 to 230 fF). A branch buffer with more than 80 fF of load gets
  copies, fed like it, that share its leaves by position, so every buffer of
  that level takes about the same time.

The clock gates (``sdlclkp``) are placed at the centre of their registers and
get a tree of their own with up to 16 gates a leaf. A gated branch (the gate
and the tree below it) takes a fixed time from the gate's clock pin to its
registers, about 0.8 ns at ss for 16 registers and 1.8 ns for the 960 behind
``u_trl.u_operand_gate`` (trial ct-2). The gate's clock should therefore
arrive at the free registers' mean latency less that time. A gate that is
early gets pads (``clkbuf_1``, 0.07 ns each at ff) beside it. A gate that is
late by more than 0.04 ns gets a feed buffer of its own beside a buffer higher
up its path, fed like that buffer, and is then padded. The gates are balanced
at ff, where the skew budget below is tightest.

Each SRAM's read data changes after the falling edge and is taken at the next
rising edge by capture flops that the clock stage finds from the macro's
``dout0`` pins. The macro's ``clk0`` is taken off the net while the tree is
built and then gets a ``clkbuf_4`` beside the pin, fed from the branch net
above the leaf of most of its capture flops. The macro is thus clocked at the
level of its flops without a long leaf wire. A buffer beside each ``dout0``
pin (see Placement) drives the wire to the capture flop.

After the tree, the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the mean arrival at the registers, and setup and hold
are repaired against the propagated clocks. Hold is repaired with ``scan_en``
free, so the shift paths from each flop to the next one's scan input get
their buffers too.

Clock budgets
^^^^^^^^^^^^^

A register may feed another with no logic between them, as every scan shift
path does. Such a path meets the 50 ps hold target without a buffer only
while the capture clock lags the launch clock by less than the launch flop's
clock-to-output (with the 5% early derate), less the capture flop's hold
requirement, less the hold uncertainty. For ``sdfxtp_1``, which makes up 9,448
of the 14,706 flops, the library gives::

    0.95 x 0.199 + 0.038 - 0.05 = 0.18 ns at ff
    0.95 x 0.657 + 0.143 - 0.05 = 0.71 ns at ss

for a clock slew of 0.08 and 0.25 ns and a load of 3 fF. The skew budget at ff
is that allowance. At ss the port budgets bind first: sign-off holds every
register on a port path within 0.5 ns of the mean arrival for ``clk`` (0.6 ns,
3% of the period, for ``hclk``), and a skew within that keeps every register
inside it.

The SRAM reads have half a cycle, from the macro's falling edge to the capture
flop's next rising edge: 6.0 ns less the 0.30 ns setup uncertainty, up to
0.53 ns from ``clk0`` to ``dout0`` (typical view plus 10%, an estimate),
0.89 ns of setup at the ``sedfxtp`` capture flop and about 0.4 ns through the
read buffer and its wire. That leaves about 4 ns at ss (3.95 ns of slack
measured in trial ct-12), so the reads do not bind the tree. The writes do: the macro takes ``din0``, ``addr0``,
``wmask0``, ``csb0`` and ``web0`` at its rising edge, so its clock pin may lag
the registers that drive them by no more than their clock-to-output less the
macro's hold requirement (-0.056 ns in the typical view, -0.050 ns with the
10% derate of the SRAMs' checks) less 50 ps, that is 0.19 ns at ff and 0.62
ns at ss. The same bound holds the macro against its capture flops.

With the 5% derates each way, a check loses 10% of the clock latency below
the last buffer that its launch and capture clocks share. Scan neighbours and
most short paths part near the leaves, but a path between units can part at
the root. The latest register's latency is therefore held to where that loss
equals the setup uncertainty at ss and the hold allowance at ff.

.. list-table:: Clock budgets (ns), at the registers' latency midway between early and late
   :header-rows: 1

   * - clock
     - corner
     - skew
     - latest register
     - SRAM clock pin after its capture flops or input registers
   * - ``clk``
     - ss
     - 0.50
     - 3.0
     - 0.62
   * - ``clk``
     - ff
     - 0.18
     - 1.8
     - 0.19
   * - ``hclk``
     - ss
     - 0.60
     - 6.0
     -
   * - ``hclk``
     - ff
     - 0.18
     - 1.8
     -

``scripts/clock_report.tcl`` measures these at every register and SRAM and
stops on a miss. The clock stage runs it on placement parasitics, and ``make
clock_report`` on the final layout's extracted parasitics.

.. list-table:: The clock stage on the placement of run base-7, placement parasitics
   :header-rows: 1

   * - item
     - budget
     - run base-7
     - trial ct-12
   * - ``clk`` skew at ss / ff
     - 0.50 / 0.18
     - 1.343 / 0.535
     - 0.322 / 0.137
   * - ``clk`` latest register at ss / ff
     - 3.0 / 1.8
     - 4.514 / 1.747
     - 2.815 / 1.123
   * - ``hclk`` skew at ss / ff
     - 0.60 / 0.18
     - 0.007 / 0.004
     - 0.007 / 0.004
   * - worst SRAM clock pin after its input registers at ss / ff
     - 0.62 / 0.19
     - 0.370 / 0.207 (``u_trb.u_surv2``)
     - 0.213 / 0.088 (``u_trb.u_surv2``)
   * - worst clock-pin slew at tt
     - 0.150
     - 0.264 (42 pins over)
     - 0.116
   * - hold buffers from the stage's repair
     -
     - 975
     - 51

Placement
~~~~~~~~~

Global placement is timing driven at a target density of 0.55; its timing
rounds weight the critical nets by a virtual repair and keep none of it.
Nets with hundreds of loads are buffered by gain before it (``repair_design
-pre_placement -buffer_gain 4``), because the repair inside timing-driven
placement took 100 minutes on them in run ``base-1``. The nets between the
two stages of every synchronizer are kept from repair, so no buffer ever
stands between the stages. After stitching, the place stage buffers every
port, repairs slew, capacitance and fanout at the SDC's 1.0 ns limit (0.5 ns
on the SRAMs' pins, their views' own), repairs setup and legalizes. Global
placement leaves the north and south strips of the core nearly empty, since
the cells need less than the target density before repair, and the repair
inserts its buffers where the cells sit; the stage therefore places the
cells again from their legal places with a high first density penalty,
routability-driven with congestion from a global route, legalizes, repairs
setup a second time and legalizes (``flow/settings/spread.tcl``; runs
``base-19`` to ``base-21``). From the legalization after that re-spread on,
every cell with 0.6 signal pins per um2 of its own area or more (nand2_1,
nor2_1, o21ai_0, a21oi_1 and 26 other small masters) keeps one free site to
its right, since the detailed router's violations gather where the signal
pins are densest (run ``base-24``: 128 to 312 per 100 um square above 0.2 pins
per um2, 30 to 60 at 0.125 to 0.175, at the same cell density). The setup repairs run to their own end. ``scan_en`` and ``test_mode`` are under case analysis in the SDC,
which repair leaves alone, so the place stage frees them for that repair and
holds them again afterwards. Otherwise the 12,574 scan enables would stay on
one unbuffered net.

The placer puts each SRAM capture flop near the logic that it feeds, up to
330 um from its ``dout0`` pin, and on the routed layout of run base-7 such a
wire loaded the pin with up to 344 fF against its 27.56 fF limit. The place
stage therefore puts a ``buf_4`` beside each ``dout0`` pin before repair, in
the first row outside the gcell row that is kept free along the pins, named
``<macro>_read_buffer_<bit>`` (``u_trb.u_surv2.u_macro_read_buffer_21``) and
kept from repair. The largest ``dout0`` load is then 3.95 fF on placement
parasitics, with every buffer within 19.3 um of its pin (trial ct-12).

.. list-table:: Placement, run ``base-2``
   :header-rows: 1

   * - item
     - value
   * - standard-cell area
     - 1,347,018 um2, 1.47 times synthesis
   * - utilization
     - 43.1%
   * - flops and clock gates
     - 12,574 cells, 372,611 um2
   * - logic after resizing
     - 82,641 cells, 712,493 um2
   * - buffers from repair and port buffering
     - 34,611 cells, 209,655 um2
   * - taps
     - 41,767 cells, 52,259 um2
   * - global routing estimate
     - 26.5% of met1 to met4, overflow 15
   * - run time of ``make place``
     - 29.5 minutes

Scan
~~~~

Every flop is replaced by its scan twin before placement (the kit's
``sdfrtp``, ``sdfxtp``, ``sedfxtp`` and so on), with its scan enable on
``scan_en``. After global placement the chains are stitched by location in a
serpentine over 20 um bands. Chains 0 to 6 hold the ``clk`` flops, balanced to
within one flop, and chain 7 holds the ``hclk`` flops. The first stage of each
synchronizer (the ``stage1`` flop of ``sync_bit`` and ``sync_reset``) is always
followed in its chain by its own second stage, so it feeds nothing else and no
chain ends on it.

Routing and hand-off
~~~~~~~~~~~~~~~~~~~~

Global routing uses met1 to met4, with 45% of met1's and 30% of met2's
capacity taken off for pin access (global routing only, so the placer never
reads it), up to 200 extra rounds against overflow, and the stage stops on
any overflow. The route's extra rounds detour nets around the congested mux
arrays of ``u_trl``, which the placement estimate cannot see (run
``base-22``: -2.594 ns on the route's parasitics against -0.48 ns after the
tree), so the stage then sizes cells and swaps pins on the route's
parasitics, in a session of its own that reads the first route from its
database, legalizes only the resized cells and routes the whole design again
(run ``base-23``: -2.227 ns, TNS from -792 to -143 ns; ``final-10``: -1.704
to -1.149 ns). An incremental route of the repaired nets took new detours
and left overflow (run ``final-9``), and in the session that routed, the
repair's parasitic updates routed the changed nets again in the full grid
for over 20 minutes. Antennas are left to
the ECO stage's rounds on the routed wires, since antenna repair at global
routing detoured the nets that it routed again (run ``base-15b``). The SRAM views carry a gate area
on every input pin, since the kit's LEF has no antenna figures for them.

The route stage runs the detailed router's whole schedule on met1 to met4 in
one call, until it converges, and the router writes its database after each
iteration (a snapshot). A stopped run continues from the newest snapshot that
was routed from the same global route by the same scripts and settings. The
router begins its schedule again on a routed database, whose first
iterations keep the wires and remove little, so the stage no longer stops
itself every ten iterations as it did before (run ``base-22``: the
restarted iterations removed 2 to 6% each, where the first run's iteration
10 removed 42%). The ECO stage then extracts both corners, repairs slew, capacitance, setup and hold on those parasitics (hold
with ``scan_en`` free, so that shift paths get their buffers too), legalizes
only the new and resized cells, routes again the nets whose pins changed, and
runs up to three antenna rounds on the routed wires, each with the other
cells locked and an incremental route that must converge. Its detailed
route keeps snapshots the same way, and a stopped ECO continues from its
newest one without repairing again.

Fill and decap cells go in after routing, since the kit's decap cells have
only the met1 rails. The final stage writes the database, DEF, netlists with
and without supplies, the SDC after the tree and a LEF abstract, and one
session per corner (ss, tt and ff) writes the SPEF (the kit's ``*.calibre``
rules: max, nom and min) and a Liberty timing model. The GDS is streamed by KLayout from the DEF with the cells' and the
SRAMs' layouts.
