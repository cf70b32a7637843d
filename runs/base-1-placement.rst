Base run 1: first placement
===========================

The first pass of the flow through detailed placement, on the netlist of the
first synthesis (108,749 cells, ``EQ_TAPS`` = 12), with the outline derived
at a growth factor of 1.25. Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with ideal clocks and placement parasitics
(``set_wire_rc`` on met2, met3 for clocks).

.. image:: base-1-placement.png

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, scan, tap, power grid
     - 20 s
     - die 2,455.94 x 1,890.40 um, 13,890 scan flops, 38,126 taps
   * - global placement, timing driven
     - 106 min
     - 8,048 buffers and 13,210 resized cells from the repair inside it,
       +25.5% area
   * - stitch
     - 45 s
     - 7 chains of 1,971 or 1,972 ``clk`` flops, 92 ``hclk`` flops
   * - port buffers, repair, detailed placement
     - 4.5 min
     - 152 port buffers, 112 more buffers, check_placement clean

.. list-table:: Results after detailed placement
   :header-rows: 1

   * - item
     - value
   * - setup, ``clk`` (ss)
     - WNS -3.593 ns, TNS -3,753.9 ns, 2,402 failing endpoints
   * - setup, ``hclk`` (ss)
     - WNS +7.110 ns
   * - hold, ``clk`` / ``hclk`` (ff)
     - +0.096 / +0.115 ns
   * - utilization
     - 51.5% (planned 44%)
   * - floorplan and scan check
     - all items pass but utilization (7 ``clk`` chains of 1,971 or 1,972
       flops and one ``hclk`` chain of 92, each ending at its ``scan_out``)

The worst ``clk`` path runs from ``u_bmp.out_first`` through the trellis
phase update into a phase table register (``u_trl.table_value[111]``), 14.83
ns against 11.24 ns required. Its logic has a nine-stage chain of ``a21o``
cells, an adder that ABC left as a ripple carry, and then a lookup multiplexer
and an XOR tree. Of the arrival, 1.4 ns is the enable flop's clock-to-output
(``sedfxtp_4``) and about 3 ns are buffers that repair put on nets with up to
24 loads. The path is the trellis loop's first cycle (c0 of the plan), so the
fix is in the trellis RTL or its pipelining, not in the flow.

Standard-cell area after placement was 1,469,748 um2 against 1,003,660 um2
synthesized, a factor of 1.46:

.. list-table:: Standard-cell area after placement
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - flops and clock gates (scan twins)
     - 13,997
     - 412,863
   * - logic, after resizing
     - 94,743
     - 764,167
   * - buffers added by repair and port buffering
     - 40,746
     - 245,015
   * - taps
     - 38,126
     - 47,703

Scan twins cost about 84,000 um2 and resizing 90,000 um2. The buffers come
from the many nets with hundreds of loads in this RTL (``bmp_out_parity``
2,550, ``u_trl.phase[7]`` 1,193, the loop gains 450 to 570 each) spread over
a die of 2.5 mm. The growth factor in ``flow/settings.tcl`` is now 1.50, the
measured 1.46 and a margin for the clock tree.

What failed on the way, and the fix:

- The check at the end of global placement failed on the SRAMs' tied
  ``clk1`` pins (unclocked by design) and on 9,501 unconnected scan inputs.
  The check now runs from the stitch stage on, and unclocked pins are left to
  the endpoint check.
- Stitching stopped at ``u_regs.u_req_sync.stage1``, whose net to the second
  stage had got a buffer from the repair inside global placement. The stitch
  stage takes such a buffer out, and the nets between synchronizer stages are
  now kept from repair from global placement on.
- The supply check failed on the buffers added by repair, which had no supply
  pins connected and, before detailed placement, no rail under them. Each
  stage now runs ``global_connect`` and checks only the grid until the cells
  are legal.
- The floorplan check lost the chains at the port buffers and at repair's
  ``clkbuf`` wire buffers. It now follows buffers along each chain.
- ``scan_en`` kept all 13,998 loads unbuffered, since repair leaves nets
  under case analysis alone. The place stage now frees ``scan_en`` and
  ``test_mode`` while it builds port buffers and trees.

Global placement spent 100 of its 106 minutes in the repair of its first
timing-driven iteration, with 13,288 slew violations. On a 45,000-cell trial
netlist, buffering high-fanout nets by gain before placement
(``repair_design -pre_placement -buffer_gain 4``) cut placement from 959 to
678 s, and the flow now does that.

Not run here: clock tree, global routing, and any timing repair beyond
electrical repair.
