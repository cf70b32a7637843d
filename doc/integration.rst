Golconda-DEMOD chip integration
===============================

This note is for the chip that places the demodulator as a hard block. It
lists the views that ``make handoff`` writes, the pins, the clocks and resets,
the port budgets, the supply hookup, the keep-out, the SRAM model caveat and
what differs between the base and the final revision. The interface document
gives the ports' behaviour and the specification the block's inside.

Figures that come from a layout name the run that made them (runs/runs.rst).
Timing through the SRAMs rests on their typical-only model, so every figure
that includes an SRAM arc is an estimate.

Views
-----

``make handoff`` writes the base's views to ``build/flow/final`` and
``make final_flow`` the final revision's to ``build/final/build/flow/final``.
Both revisions have the same file names:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``demod.gds``
     - layout with the cells' and the SRAMs' layouts merged
   * - ``demod.lef``
     - abstract: outline, pins, obstructions on met1 to met4 (bloated over
       the occupied area), the met5 supply straps as pins
   * - ``demod_ss_100C_1v60.lib``, ``demod_tt_025C_1v80.lib``,
       ``demod_ff_n40C_1v95.lib``
     - timing models, each written in an OpenROAD session that loaded only
       its own corner, from the functional constraints less their
       ``set_driving_cell`` (``demod_view.sdc``), so that the arcs start at
       the block's pins
   * - ``demod_ss_100C_1v60.spef``, ``demod_tt_025C_1v80.spef``,
       ``demod_ff_n40C_1v95.spef``
     - parasitics extracted with the kit's OpenRCX rules (max, nominal, min)
   * - ``demod.v``, ``demod.pg.v``
     - final netlist, without and with supply pins
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - the block's constraints of the functional and the scan-shift mode
   * - ``demod.def``, ``demod.odb``
     - the routed database

Outline and pins
----------------

The die is 2,627.06 x 2,020.96 um, the core 10.12, 10.88 to 2,616.94,
2,010.08 um, in both revisions (``make final_outline`` compares die, core,
rows, blockages, obstructions, macros and every pin shape of the two
revisions' final databases).

.. list-table:: Signal pins (centres, from the stitched database of run base-11)
   :header-rows: 1

   * - edge
     - layer, shape
     - pins
     - centres
   * - west
     - met3, 2.0 x 0.3 um
     - ``smp_valid``, ``smp_ready``, ``smp_sop``, ``smp_data[31:0]`` (35)
     - y 453.90 to 607.58 um
   * - east
     - met3, 2.0 x 0.3 um
     - ``dec_ready``, ``dec_valid``, ``dec_sop``, ``dec_eop``, ``dec_err``,
       ``dec_data[7:0]`` (13)
     - y 982.26 to 1,664.30 um
   * - south
     - met2, 0.28 x 2.0 um
     - ``clk`` first, then ``rst_n``, ``test_mode``, ``scan_en``, the scan
       pins, ``hclk``, ``hresetn``, ``irq`` and the AHB-Lite slave (109)
     - x 1,243.15 to 2,128.19 um; ``clk`` at 1,243.15, ``rst_n`` at
       1,251.43, ``hclk`` at 1,407.37, ``hresetn`` at 1,415.19

No pin lies on the north edge. The order along each edge is fixed by the
floorplan script and does not follow the netlist, so the final revision has
the base's pins exactly.

Clocks
------

``clk`` (12.0 ns) and ``hclk`` (20.0 ns) are asynchronous. Each enters on the
south edge and drives a ``clkbuf_16`` beside its pin, which roots the tree.
The chip's clock drivers should reach the pins with the slews of the port
budgets below. The block's own skew and insertion budgets are derived in the
physical design unit document (Clock budgets) and checked by
``scripts/clock_report.tcl``.

.. list-table:: Insertion delay from the pin to the registers (ns), run base-11 after the tree, placement parasitics
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min
     - mean
     - max
     - skew
   * - ``clk``
     - ss
     - 14,614
     - 2.514
     - 2.699
     - 2.899
     - 0.386
   * - ``clk``
     - ff
     - 14,614
     - 1.000
     - 1.068
     - 1.158
     - 0.158
   * - ``hclk``
     - ss
     - 92
     - 0.844
     - 0.848
     - 0.852
     - 0.008
   * - ``hclk``
     - ff
     - 92
     - 0.330
     - 0.333
     - 0.335
     - 0.005

The port budgets count from the mean arrival at the registers (sign-off's
``at_mean_arrival``), so a chip that balances its clock to the block's pins
meets them with the latencies above. The routed figures of a run are in its
``build/flow/clock_report.log`` (``make clock_report``).

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low, assert
asynchronously and are released inside the block through a synchronizer of
each clock. Their minimum lengths are those of the interface document
(Resets): ``rst_n`` 80 ns and ``hresetn`` 48 ns in functional mode, 160 ns each
in scan shift. The constraints bound only the spread from each reset pin to
its synchronizers, 12.0 ns (``set_max_delay``); the chip's reset tree needs
no timing into the block beyond that.

Port budgets
------------

Inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and outputs see 10 fF in the
block's constraints. Budgets are the external delay that the block allows,
from the clock's mean arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min (ns)
     - output delay max / min (ns)
   * - ``smp_*``
     - ``clk``
     - 4.8 / 0.0
     - 4.8 / 0.0
   * - ``dec_*``
     - ``clk``
     - 6.0 / 0.0
     - 6.0 / 0.0
   * - ``ahb_*``
     - ``hclk``
     - 9.0 / 0.0
     - 10.0 / 0.0
   * - ``irq``
     - ``hclk``
     -
     - 10.0 / 0.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 6.0 / 0.0
     - 6.0 / 0.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 10.0 / 0.0
     - 10.0 / 0.0

In scan shift (``demod_shift.sdc``) both clocks run at 40 ns; ``scan_en`` and
``test_mode`` are high.

Supply
------

``VPWR`` and ``VGND`` are the block's met5 straps, 1.6 um wide at a 54.4 um
pitch across the whole core (40 ``VPWR`` and 39 ``VGND`` straps in the
database of run base-11). The chip's grid must join each strap at its ends,
on the west and east core edges; these are the feed points that the IR-drop figure assumes (the
``[power]`` sources of the sign-off configurations, written by
``scripts/power_sources.tcl``). The SRAMs' ``vccd1`` and ``vssd1`` are on the
same nets. The block uses met1 to met4 for signals, so a chip route over it
can use met5 between the straps only.

Keep-out
--------

The north-east corner, 300 x 300 um from (2,327.06, 1,720.96) to the die's
corner, is kept for the chip's process monitor. It holds nothing of the block
but the met5 supply straps that cross it: a hard placement blockage and
routing obstructions on met1 to met4 cover it, and the rows are cut back to
its west edge, so no cell, tap, rail or signal wire of the block enters it.
The monitor's own wiring there belongs on met1 to met4.

SRAM model caveat
-----------------

The seven SRAMs (sky130_sram_macros) have a typical Liberty view only, which
every corner reads. The constraints derate their arcs and their setup and
hold checks by 10% each way (``set_timing_derate -cell_delay`` and
``-cell_check`` on the SRAM cells), so timing through them at ss and ff, in
the block and in its views, is an estimate. Their clock-to-output and
setup at the real slow and fast corners are unknown.

Differences between the revisions
---------------------------------

The final revision adds the preamble-based carrier-frequency estimate and the
NCO derotator on the buffer's read side (specification, Final revision),
with its controls and status at ``CFO_CTRL`` (0x028) and ``FREQUENCY``
(0x02C) and ``ID`` 0x444D0002. Ports, pins, outline, keep-out, macros and
their places are the base's; its timing views differ in their arcs only. At
zero offset and with the correction disabled it returns the base's decisions
(interface document).
