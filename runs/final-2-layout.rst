Final run 2: first layout of the final revision
===============================================

The final revision was built by ``make THREADS=4 final_flow`` with the flow
of 5268fc4 (``THREADS=6`` and the clock-gate rule of bf46ee2 from the clock
tree on), in its own folder ``build/final/build`` from an empty build, by the
base's flow and settings with the base's ``die_size``. It reached the clock
tree and stopped there.

Synthesis gave 119,207 cells and 1,096,807 um2 (``units.txt``), against the
base's 112,172 cells and 1,041,571 um2. Timing after each stage, from the
flow's own reports (setup at ss, hold at ff, placement parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS clk (ns)
     - hold WNS clk (ns)
     - note
   * - global placement
     - +0.552
     - -0.003 (32 endpoints)
     - timing-driven repair added 5.26% of area
   * - detailed placement
     - +0.737
     - +0.046
     - 224 read-data buffers beside the SRAMs
   * - clock tree (second attempt)
     - +0.444
     - +0.033
     - 117 hold buffers; tree over its skew budget

Clock tree
----------

The first attempt stopped in the gate-feed loop::

    gate feeds round 1: 14 gates fed from higher up
    gate feeds round 2: 1 gates fed from higher up
    ...
    gate feeds round 5: 1 gates fed from higher up
    Error: cts.tcl, 458 clock gates still late after 5 rounds of feeds

``u_trl.u_operand_gate`` was fed from the root buffer's net already and
still 0.043 ns later than its target at ff (0.359 against 0.316 ns), so the
loop hung its feed on the same net in every round. Since bf46ee2 such a gate
stays at the top and is listed. The second attempt then built the whole tree
and missed three budgets in ``scripts/clock_report.tcl``::

    clk    slow      15067     2.569     2.797     3.129     0.559
    clk    fast      15067     1.001     1.106     1.238     0.237
    budget miss: clk skew at slow 0.559 ns against 0.500 ns
    budget miss: clk insertion at slow 3.129 ns against 3.000 ns
    budget miss: clk skew at fast 0.237 ns against 0.180 ns

The latest registers were the operand registers under that gate. Its 960
registers spread over 1,851 x 1,142 um here, against 1,110 x 1,130 um in
run base-11, where the same script met every budget (0.386 and 0.158 ns).
A trial in a scratch copy, not committed, cloned each clock gate whose
registers spread wider than 600 um (25 copies) and fed each copy on its own.
The operand registers then met their target, but the next latest register,
``u_regs.fw_wdata[26]`` at 3.132 ns, is on a free leaf: the registers lie in
the south-west corner at (450, 16) um, and the tree builder reaches them
through a level-6 buffer in the bottom row driven from a level-4 buffer
1,050 um away at (562, 1,063) um. That trial missed the same budgets (0.507
and 0.242 ns). On base-11's placement the same cloning gave 0.398 and 0.158
ns, no better than without it.

A second trial, also not committed, fed every leaf buffer that was more than
0.06 ns later than its target at ff from higher up its own tree, as the
script does for the clock gates. On the final revision's placement the feeds
did not settle: 57, 34, 68, 66, 17, 25, 84, 72, 23 and 12 leaves were moved in
ten rounds, since each feed loads the net above it and makes other leaves
late, and the stage stopped. On base-11's placement it settled in two rounds
but made the ss skew worse (0.464 ns against 0.386), because a leaf fed from
the level above arrives early at ss. 
The path to the latest register explains it (final-2's tree, placement
parasitics, latency at each buffer's output)::

    clk_root                 fo  8  128.8 fF   ss 0.411  ff 0.169
    clkbuf_0_clk_regs        fo  2   75.6 fF   ss 0.782  ff 0.321
    clkbuf_1_0_0_clk_regs    fo  2   55.7 fF   ss 1.084  ff 0.439
    clkbuf_2_0_0_clk_regs    fo  2   48.1 fF   ss 1.365  ff 0.549
    clkbuf_3_0_0_clk_regs    fo  2   53.3 fF   ss 1.647  ff 0.661
    clkbuf_4_0_0_clk_regs    fo 14  296.1 fF   ss 2.177  ff 0.889
    clkbuf_6_2_0_clk_regs    fo  4  170.4 fF   ss 2.760  ff 1.121
    clkbuf_leaf_790_clk_regs fo  4   25.6 fF   ss 3.082  ff 1.238

The tree builder left the level-4 buffer driving 14 buffers of level 6 (the
script took out only one single-fanout stage in this run), and that level-6
buffer, 1,050 um away in the bottom row, drives 170 fF. The last level's rule
(at most 80 fF a branch buffer) does not reach these upper levels. A third trial, not committed, split every upper branch buffer over the
80 fF of the last level's rule into copies, from the bottom of the tree up.
It made 146 copies on the final revision's placement and 82 on base-11's, and
base-11's tree then missed its budgets by far (0.925 ns at ss, 0.393 ns at ff,
latest register 3.558 ns), since the copies near the top loaded the nets on
which the gates are fed (the operand gate's pin at 0.573 ns against 0.359 ns
before). Two more trials, not committed, missed as well. The tree builder's
``-balance_levels`` left every figure of the second attempt unchanged (0.559
and 0.237 ns), since the script lists the nets that it builds. Gate copies
together with splitting only the upper branch buffers of more than four loads
and 80 fF (78 copies) gave 0.813 and 0.329 ns on the final revision's
placement, and on base-11's 0.480 and 0.172 ns with the latest register at
3.044 ns, over the 3.0 ns insertion budget. The final revision's clock tree
stays open after these five trials, with its best figures 0.507 ns at ss and
0.242 ns at ff (gate copies) against the budgets of 0.50 and 0.18 ns.

Utilization and pins
--------------------

``make final_check``'s floorplan script on the database with the clock tree
(second attempt) gives 46.0% utilization with the tree, within 48% and at
the 46% planned for the final revision, with 0 instances in the keep-out and
every pin on its side. ``scripts/compare_outline.py`` finds that database's
die, core, 1,039 rows, 4 placement blockages, 4 routing obstructions, 7
macros, 159 ports and 236 pin shapes equal to base-11's (0 moved pins). The
utilization is before the antenna diodes and the ECO stage, which add cells.

Global routing, outside the flow
--------------------------------

Since the clock-tree stage stops, the flow saves no database after it. Its
second attempt's database (the committed script, over the skew budget) was
routed globally in a scratch folder by the final revision's own
``flow/groute.tcl`` at 6 threads, to see whether the final revision routes in
the base's outline. It ended with no overflow after 42 extra iterations, in
14 minutes::

    met1            517484        323377           62.49%             0 /  0 /  0
    met2            629437        359874           57.17%             0 /  0 /  0
    met3            735948        305678           41.54%             0 /  0 /  0
    met4            516112        169200           32.78%             0 /  0 /  0
    Total          2398981       1158129           48.28%             0 /  0 /  0

against 45.43% for the base (run base-12). Setup on global-route parasitics
was -0.415 ns (22 endpoints) and hold -0.377 ns (356 endpoints), before
antenna repair, which found 3,084 nets over a ratio and put in 11,290 diodes
in its first iteration. The repair had not ended when this record was
written.

Not run
-------

Detailed routing, the ECO stage, the hand-off views and sign-off of the final
revision.
