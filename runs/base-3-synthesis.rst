Base run 3: synthesis after the datapath pipelining
====================================================

The RTL of commit 4521f5c carries the timing fixes that run base-2 called
for. In the trellis, the selected correlation and the table operand are
loaded into per-state registers a cycle ahead of the multipliers, the step
flags are captured in slot cycle 2 so the step starts in cycle 3 (the
decisions leave 15 cycles after the slot start instead of 14), seven
dedicated lookups serve cycle 0, and the best-state search compares pairs of
states, one level a cycle. The branch metrics and the matched filters form
their dot products as carry-save Booth trees and add in 4-bit carry-select
parts. The estimator lanes leave their products in carry-save form, resolved
in a new module (``est_resolve``), and every wide select is driven from a
register. The estimator program grew by 4 cycles (2,933 / 3,381 / 4,341 at
12 / 16 / 24 taps).

.. list-table:: Cells by unit, ``build/flow/synth/units.txt``
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - base-2 cells
   * - ``u_trl``
     - 65,010
     - 4,559
     - 501,731
     - 45,642
   * - ``u_est``
     - 19,428
     - 3,540
     - 218,897
     - 20,591
   * - ``u_bmp``
     - 9,410
     - 1,254
     - 103,405
     - 9,567
   * - ``u_eq``
     - 8,515
     - 1,679
     - 91,239
     - 8,546
   * - ``u_mf``
     - 8,193
     - 2,953
     - 103,196
     - 7,151
   * - rest
     - 3,388
     - 1,086
     - 43,032
     - 3,403
   * - total
     - 113,944
     - 15,071
     - 1,061,501
     - 94,900

The trellis grew by 19,000 cells, mostly the 1,500 operand and flag
registers and the kept prefix trees. The design is now three times the
planned 38,000 cells.

Gate mapping
------------

While the units were reworked, each of them found the same thing: ABC's
default script, which Yosys runs for ``abc -liberty``, maps a prefix adder
back into a ripple chain (a 23-bit add took 11.7 ns at ss_100C_1v60), and its
``-D`` delay target changes nothing. Synthesis with and without ``-D 9000``
gave the same netlist on this RTL. The units therefore keep their wide
additions in carry-save form, split them in carry-select parts, or mark the
prefix nets ``keep``.

To see whether the flow should map differently, the whole design was
synthesized with three ABC scripts and timed before placement: OpenROAD with
``constraints/func.sdc`` at ss_100C_1v60, 5 fF on every net, and
``repair_design -pre_placement``, with no scan flops and no wires. This is a
rough estimate, which read -3.50 ns for the branch metrics where run base-2
placed them at -1.84 ns.

.. list-table:: ABC scripts on the RTL of 4521f5c
   :header-rows: 1

   * - script
     - cells
     - area (um2)
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - default (the flow's)
     - 118,491
     - 1,083,234
     - -0.82
     - -27.8
     - 109, all in ``u_trl``
   * - ``map -D 5000``, upsize, dnsize, on the trellis only
     - 143,326
     - 1,100,918
     - -0.61
     - -39.7
     - 201, all in ``u_trl``
   * - ``map -D 5000``, upsize, dnsize, everywhere
     - 167,592
     - 1,118,434
     - -0.61
     - -39.7
     - 201, all in ``u_trl``

Before the estimator's fixes were merged, the default script read -4.29 ns
and the delay-mapping script -0.54 ns on the same netlist, so the second
script does help logic written with plain adders. Once every unit keeps its
wide adds apart, it gains 0.2 ns on the worst path and loses on the total, for
1.4 times the cells. The flow keeps the default script and no longer passes
a delay target. What fails is the trellis cycle-0 path (loop filter, lookup
and operand select into ``u_trl.table_operand``, 104 endpoints) and five
multiplier outputs, which the next trellis change addresses.
