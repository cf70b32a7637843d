Final run 1: first synthesis of the final revision
==================================================

The RTL is the base with ``eco/final.patch`` of e12bc07 applied by
``make final_src``, synthesized by ``make final_synth``, which runs the
project's ``flow/synth.tcl`` unchanged inside ``build/final/src``. The base
was synthesized again in the same checkout with ``make synth`` and gave the
frozen base's figures exactly (112,172 cells, 1,041,571 um2). Counts are from
each run's ``units.txt``.

.. list-table:: Cells and standard-cell area by unit
   :header-rows: 1

   * - unit
     - base cells
     - final cells
     - base area (um2)
     - final area (um2)
     - growth of area
   * - ``u_est``
     - 19,462
     - 22,204
     - 219,074
     - 239,744
     - +9.4%
   * - ``u_pbuf``
     - 907
     - 5,535
     - 10,053
     - 44,917
     - +34,864 um2
   * - ``u_regs``
     - 658
     - 668
     - 8,093
     - 8,175
     - +1.0%
   * - other units
     - 91,145
     - 91,141
     - 804,351
     - 804,499
     - +0.02%
   * - total
     - 112,172
     - 119,548
     - 1,041,571
     - 1,097,335
     - +5.35%

The flops grow from 14,767 to 15,220. The units that the patch does not touch
moved by up to 42 cells and 199 um2 each, which is the gate mapping's own
variation. Of the new cells, the derotator (``u_pbuf.u_nco``) has 4,343: the
products of both samples 2,926, the two table lookups 1,228, the rest its
phase adder and registers. ``u_est.u_angle`` (normalization and CORDIC) has
1,821, and the window, product and fetch logic of ``est`` about 920. That is
7,376 cells against the specification's estimate of 6,300.

Run base-7 fills the frozen outline to 43.6% after the clock tree. Scaled by
the synthesized area, the final revision gives about 45.9%, within the
specification's 48%. This is an estimate from synthesis, not a placement.

Timing estimate
---------------

A scratch OpenROAD session read the flat netlist with the ss_100C_1v60
library and the SRAMs' typical views, set the 12.0 ns clock with 0.30 ns
uncertainty and 5% late derate, and ran ``repair_design -pre_placement
-buffer_gain 4.0``, with no placement, wires or scan. It is an estimate, and
not a result of the flow.

.. list-table:: Worst setup slack of the new logic, estimate
   :header-rows: 1

   * - endpoints
     - arrival (ns)
     - slack (ns)
   * - ``u_est.u_angle`` (CORDIC step, ``y[17]``)
     - 10.04
     - +1.38
   * - ``u_pbuf.u_nco`` (table point, ``point_odd[9]``)
     - 7.96
     - +3.44
   * - ``u_pbuf.read_phase``
     - 7.72
     - +3.59
   * - ``u_pbuf.eq_word``, ``u_est.fifo_word`` (carry, rounding, saturation)
     - 7.32
     - +4.11

The CORDIC step sets the pace: an 18-bit shifter and adder a cycle, in 16
cycles that the specification's 25 cycles from the last product op to the
first rotated request leave no room to split. Its adders sit in a module of
their own in carry-select parts of 4 bits. In trial syntheses of earlier
versions of the step, the same paths read -1.47 ns with the adders inside
``est_cordic`` and +0.81 ns with plain adders in a module of their own.
