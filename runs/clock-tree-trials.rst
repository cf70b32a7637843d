Clock tree trials on the placement of run base-7
================================================

Run base-7 signed off with ``clk`` skew of 1.73 ns at ss, all of it inside
``u_trl``, 1.79 ns of slew on the wire from the ``clk`` pin to the tree, an
SRAM clock pin (``u_trb.u_surv2``) 0.666 ns after the flops beside it, and
``dout0`` pins loaded with up to 344 fF. These trials rebuilt the clock stage
(and the read side of the place stage) on copies of run base-7's databases
(``6_stitch.odb``, ``7_place.odb``), RTL 69b3a9b, with 4 threads. All figures
are at the registers, midway between early and late latency, on placement
parasitics. Trials ct-1 to ct-8, ct-10, ct-11 and ct-13 stopped after the tree
(no repair); ct-9 and ct-12 ran the whole stage.

Causes
------

The tree builder puts the 91 clock gates in a tree of their own and then
balances the gated branches against the free ones with delay buffers on its
own estimate. In run base-7 it inserted 46 of them, the free registers sat
behind three, and the gated branches still ended 3.5 to 4.5 ns against the
free registers' 3.7 to 4.3 ns:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 91 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 7787 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 46 delay buffers

The ``clk`` port (SDC driving cell ``buf_2``) drove 1,350 um of wire to the
tree's top buffer: 0.998 ns of slew and 0.754 ns of delay at ss on placement
parasitics. Each SRAM clock pin hung on the leaf net of most of its capture
flops, which the placer had put up to 333 um from the macro, so the pin was
far from its leaf buffer. The same distance made the ``dout0`` wires long.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk skew ss / ff
     - latest clk register ss
     - outcome
   * - ct-1
     - root and trunk buffers put in before the tree, tree built on the listed
       nets (``-clk_nets``)
     -
     -
     - the builder skips a net that a clock buffer drives (``CTS-0105 Net
       "clk_tree68133" already has clock buffer clk_tap68142. Skipping...``)
   * - ct-2
     - tree built on the port nets and the gated nets (``-clk_nets``, which
       leaves the latency balancing off: ``inserted 0 delay buffers``), root
       buffer at each pin afterwards, gates at the centre of their registers
     - 1.189 / 0.468
     - 3.641
     - gated branches 2.58 to 3.56 ns, free registers 2.45 to 3.02 ns; 26
       registers on branch buffers, 0.35 ns early
   * - ct-3
     - leaf buffer for registers on branch nets, SRAM clock pins on buffers of
       their own, each late gate moved up its own path, pads of ``clkbuf_1``
     - 0.795 / 0.335
     - 3.481
     - a gate moved onto a higher net loads it with a long wire and delays
       every gate below it (``clkbuf_1_0_0_clk`` took 0.72 ns)
   * - ct-4
     - a feed buffer of its own for each late gate, beside a buffer higher up
     - 0.381 / 0.179
     - 3.121
     - gates balanced; the free tree alone now spans 0.38 ns
   * - ct-5
     - last branch level split at 80 fF a buffer
     - 0.321 / 0.164
     - 3.090
     - latest register over the 3.0 ns budget
   * - ct-6
     - the builder's single-fanout buffer ahead of the register tree taken out
     - 0.841 / 0.338
     - 3.477
     - free registers 0.3 ns earlier, so 37 and then 54 gates needed feeds,
       which loaded the nets above them; targets were still taken from the
       free registers' mean measured before the feeds
   * - ct-7
     - gate tree with 16 gates a leaf
     - 0.583 / 0.237
     - 3.164
     - fewer feeds (18, then 29), same fault
   * - ct-8
     - free registers timed again after the feeds, ``clkbuf_8`` feeds
     - 0.367 / 0.170
     - 2.840
     - kept; a second split pass gave 0.404 / 0.185 and was dropped
   * - ct-9
     - whole stage (commit 22bdc61)
     - 0.397 / 0.170
     - 2.877
     - 123 hold buffers; an earlier run of the stage had split two branches
       fed by clock gates and left 0.85 ns of slew on their ``GCLK``
   * - ct-10
     - feeds in rounds until no gate is late, then pads; balanced at ss
     - 0.367 / 0.183
     - 2.806
     - ``budget miss: clk skew at fast 0.183 ns against 0.180 ns``
   * - ct-11
     - balanced at ff
     - 0.318 / 0.133
     - 2.817
     - kept
   * - ct-12
     - whole place and clock stages with the read buffers (commit 1ac72a1)
     - 0.322 / 0.137
     - 2.815
     - every clock within its budget
   * - ct-13
     - ct-12 with the tree builder's own 4 gates a leaf
     -
     -
     - feeds did not settle: 20, 9, 13, 29 and 22 gates in five rounds,
       ``clock gates still late after 5 rounds of feeds``

The trunk needed no buffer between the pin and the tree's top buffer: from a
``clkbuf_16`` at the pin, the top buffers' inputs see 0.25 ns of slew at ss.
Clock-gate balancing in ct-12 took one round of 12 feeds and 56 pads:

.. code-block:: text

   1 single-fanout clock buffers taken out
   43 leaf buffers for registers on branch nets
   130 copies of last-level branch buffers
   gate feeds round 1: 12 gates fed from higher up
   56 pads of 0.069 ns on the clock gates; free registers at clk 1.052 hclk 0.331 at fast
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.

Two faults of the trials' own making are worth knowing. After a net is
rewired through odb, ``insert_buffer`` and the next timing query failed with
``[ERROR EST-0104] inconsistent parasitics state`` until ``estimate_parasitics
-placement`` had run, so the stage inserts its buffers first and rewires them
in a batch before that command. One run of the stage stopped with ``wrong #
args: extra words after "else" clause`` while ``flow/cts.tcl`` was being
changed on disk; the same text ran clean afterwards.

The clock report stops on a budget miss. On run base-7's database after the
clock stage it reports:

.. code-block:: text

   budget miss: clk skew at slow 1.343 ns against 0.500 ns
   budget miss: clk insertion at slow 4.514 ns against 3.000 ns
   budget miss: clk skew at fast 0.535 ns against 0.180 ns
   budget miss: u_trb.u_surv2.u_macro lag behind its earliest input register at fast 0.207 ns against 0.190 ns
   Error: clock_report.tcl, 181 4 clock budget misses, first: clk skew at slow 1.343 ns against 0.500 ns

Before and after
----------------

Both after the whole clock stage, on placement parasitics; clock-pin slew from
a separate session with the tt Liberty.

.. list-table::
   :header-rows: 1

   * - item
     - run base-7
     - trial ct-12
   * - ``clk`` latency ss (min / mean / max)
     - 3.171 / 4.007 / 4.514
     - 2.492 / 2.651 / 2.815
   * - ``clk`` latency ff (min / mean / max)
     - 1.212 / 1.547 / 1.747
     - 0.986 / 1.047 / 1.123
   * - ``clk`` skew ss / ff
     - 1.343 / 0.535
     - 0.322 / 0.137
   * - ``hclk`` skew ss / ff
     - 0.007 / 0.004
     - 0.007 / 0.004
   * - SRAM clock pin after its capture flops, worst, ss
     - 0.103 (``u_trb.u_surv2``)
     - 0.015 (``u_mf.u_table``)
   * - SRAM clock pin after its earliest input register, worst, ss / ff
     - 0.370 / 0.207
     - 0.213 / 0.088
   * - clock-pin slew at tt, worst
     - 0.264 ns, 42 pins over 0.150
     - 0.116 ns, none over
   * - slew at the tree's top buffer, ss
     - 0.998 ns (``clkbuf_0_clk/A``)
     - 0.25 ns
   * - setup WNS ss after the stage
     - +0.191
     - +0.343
   * - hold WNS ff after the stage
     - +0.041
     - +0.047
   * - hold buffers
     - 975
     - 51
   * - largest ``dout0`` load (limit 27.56 fF)
     - 27.15 fF, load up to 325 um away
     - 3.95 fF, buffer within 19.3 um
   * - worst half-cycle read slack, ss (typical SRAM view, an estimate)
     - 3.287 ns
     - 3.945 ns
   * - clock buffers, dummy loads, pads and feeds
     - 5,923
     - 6,108
   * - standard-cell area, utilization
     - 1,529,841 um2, 43.6%
     - 1,524,313 um2, 43.4%

``scripts/check_floorplan.tcl`` passes on the ct-12 database.

Not checked
-----------

Nothing here was routed. The 0.666 ns SRAM lag, the 408 ps clock-pin slew and
the 344 fF ``dout0`` load were sign-off figures of the capped routed layout,
whose detours this placement estimate does not see; sign-off's clocks and
electrical checks have not been run on the new tree. Port skew was not
measured on its own; the ``clk`` skew of 0.322 ns at ss bounds it. The SRAM
figures rest on the macros' typical-only view. The gates are balanced at ff,
and pads of ``clkbuf_1`` scale from ff to ss a little more than the tree, so
padded branches run up to about 0.1 ns late at ss. The clock gates were moved
up to 852 um (``u_mf.u_misc_gate``) to the centre of their registers, which
lengthens their enable paths; setup still has 0.343 ns at ss. The read
buffers are ``dont_touch``, so later repair can buffer their wires but not
resize or remove them.
