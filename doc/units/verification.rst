Top-level verification
----------------------

The top-level testbench ``tb/demod_tb.sv`` sees the block as its neighbours do.
It offers sample words on the west port, takes decision bytes on the east port,
and acts as firmware on the AHB slave. It never looks inside ``demod``. Every
decision byte is compared with the bit-exact chain of the reference model,
through the cases that ``scripts/make_cases.py`` writes to ``tests/cases/``.
The bench was written from the interface document and this specification by
someone other than the RTL's author. Each unit section describes its own unit
bench, and this section covers only the block as a whole. One bench serves
both revisions, and ``+revision=final`` tells it that it runs on the final
revision.

How a run works
~~~~~~~~~~~~~~~

Both resets fall at 0.1 ns and are held for 80 ns once ``hclk`` runs, which is
the longer of the two minimum lengths of the bus section. Firmware then writes
all 512 Gram words and 256 table words, reads 12 of each back, sets
``IRQ_MASK`` to 7 and ``ENABLE`` to 1, and waits for ``STATUS.RUN``. ``RUN``
must follow within 512 cycles plus the time of the read that sees it.

The source plays the case's input entries. An entry's idle count is the number
of cycles with ``smp_valid`` low after the previous word was taken, so 7 gives
the line rate of one word in 8 cycles. Each word is then offered until
``smp_ready`` takes it. While ``smp_valid`` is low, ``smp_data`` and
``smp_sop`` carry random values. A ``CTRL`` entry is written over AHB.

The checker matches the bytes on the decision port with ``output.hex``, packet
by packet. A complete packet must give its 768 bytes exactly. A cut packet may
give nothing, or a prefix of its listed bytes of at least one byte followed by
one closing byte (``dec_data`` = 0, ``dec_eop`` and ``dec_err``). At word 900 of
a packet whose record gives ``NOISE``, firmware reads ``NOISE`` and
``EST_CYCLES``. The estimate is complete by then, because it ends within 6,000
cycles (750 words) of word 63, and the next packet's estimate has not started.
``EST_CYCLES`` must lie between 1 and 6,000. At the end of a case the bench
waits for ``STATUS.IDLE``, compares the three counters and ``IRQ_STATUS`` with
the case, checks ``irq`` against ``IRQ_STATUS``, clears ``IRQ_STATUS`` and
checks that ``irq`` falls. It then checks that no byte follows.

The monitors of the port rules run from the power-up reset on:

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - decision
     - an offered byte and its flags stay until taken, ``dec_err`` only with
       ``dec_eop``, no unknown control output or offered byte
   * - sample and decision
     - ``smp_ready`` and ``dec_valid`` low at every edge of either clock while
       ``rst_n`` is low
   * - AHB
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``irq`` low at every
       edge while ``hresetn`` is low
   * - AHB
     - wait states and ERROR only in a data phase, and every ERROR in two
       cycles, the first with ``ahb_hreadyout`` low
   * - AHB
     - the read data of every OKAY read is known

A change of a register reaches ``irq`` within 92 ns, so the bench looks at
``irq`` five ``hclk`` cycles after the write that changed it. Every run has a
watchdog set a little above its own length, and every AHB access fails the
run if it is not answered within 2,000 cycles.

Runs
~~~~

The review column names the finding of the design review that the run
covers.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12

   * - run
     - stimulus and checks
     - review
   * - ``test=workload``
     - Five packets back to back at line rate on the multipath channel, the
       port always ready. Every byte, ``NOISE`` and ``EST_CYCLES`` of every
       packet, the counters, and the throughput figure below. The tail of
       each of packets 0 to 3 is the next packet's first words.
     - 1, 11
   * - ``test=stall``
     - The workload case with the port stalled for 12,000 cycles in packet 1,
       which fills the buffer and holds the source back for 2,265 cycles in
       one stretch. With the buffer backed up there are no idle slots, and
       each of packets 2 to 4 must end at most 3,122 slots (24,976 cycles,
       with 7 cycles of margin) after the one before, which is the check that no slot is lost at a
       packet boundary. Bit-exact, every word taken, no discard.
     - 2
   * - ``test=silence``
     - One packet on a clean single path at delay 8, then silence. All 768
       bytes and ``dec_eop``, the last ones decided on the zero tail.
     - 4, 11
   * - ``test=reenable``
     - The ``silence`` packet with ``ENABLE`` cleared right after its last
       word is taken and set again 0 cycles (first round) or 100 cycles
       (second round, ``+reenable_delay``) after that write's response, while
       the packet is still decoded. All 768 bytes bit-exact and closed as a
       good packet, the counters, and ``RUN`` in a ``STATUS`` read taken
       within 512 cycles. It runs after ``silence`` in the base's list and
       after ``registers`` in the final revision's.
     -
   * - ``test=gap``
     - Two packets 25,000 idle cycles apart. The first ends on a zero tail,
       the second starts from idle.
     - 4
   * - ``test=framing``
     - 40 words without ``smp_sop``, a packet cut after 500 words by the next
       ``smp_sop``, a packet cut after 195 words at line rate (the cut falls
       in the estimator's LS phase), a packet followed by 30 surplus words, a
       normal packet. ``DISCARD_COUNT`` = 70, ``CUT_COUNT`` = 2, both complete
       packets bit-exact.
     - 8
   * - ``test=divisor``
     - Two packets back to back at line rate on the multipath channel, with
       the case's noise divisor of 12,822,001 (above 2^23) written into Gram
       word 0x101. Both packets bit-exact with their ``NOISE`` (92 and 88),
       and the run fails unless ``NOISE`` was read for each. It runs after
       ``framing`` in the base's list and after ``both_resets`` in the final
       revision's.
     -
   * - ``test=cut_stall``
     - A complete packet, a packet cut after 1,300 words, a complete packet.
       ``dec_ready`` goes low in the cycle in which the cut packet's first
       byte appears and stays low until 3,000 cycles after the cutting
       ``smp_sop`` was taken. That byte must then be taken, followed by the
       closing byte and nothing else of the packet. The run fails if the
       first byte did not appear before the cut.
     - 13
   * - ``test=disable``
     - A complete packet and 100 words of the next, then ``ENABLE`` cleared
       2,000 cycles later while the complete packet is still being decoded.
       ``STATUS`` shows neither ``RUN`` nor ``IDLE``, a table read and a Gram
       write get ERROR and change nothing, the complete packet finishes
       bit-exact, the open one gives nothing, ``IDLE`` rises and table and
       Gram accesses work. Then the ``enable`` case: a packet of 1,000 words,
       silence, ``ENABLE`` cleared (closing byte after its released bytes,
       ``IDLE``, table access), ``ENABLE`` set, a packet bit-exact.
     - 14
   * - ``test=core_reset``
     - Resets in traffic (below), then a longer ``rst_n`` with five accesses
       inside it that must all get ERROR, and ``STATUS``, ``IRQ_MASK`` and a
       refused Gram write checked 116 ns after it. Last, a packet bit-exact,
       with the counters and the discard of the word left on the port.
     - 3, 12
   * - ``test=fabric_reset``
     - Resets while a packet is decoded, which must stay bit-exact. A write
       offered through a 20-cycle ``hresetn`` must not be taken. Three rounds
       in which the last write clears ``IRQ_STATUS``, a discarded word sets
       ``DISCARD``, and ``DISCARD`` must survive an ``hresetn`` (no replayed
       write), after one, three and four transfers.
     - 3, 12
   * - ``test=both_resets``
     - Both resets together, from a random start of every register and
       memory (``+verilator+rand+reset+2``), run with seeds 3 and 8.
     - 3, 12
   * - ``test=registers``
     - Reset values of all ten registers, writes to the read-only ones,
       ``IRQ_MASK``, the images while disabled, a table read and a table
       write in a cache load that a cleared ``ENABLE`` left running (the
       image's word, the write read back and restored, and each access more
       than 8 cycles longer than a plain one), every size other than 2, the
       three unaligned offsets and unmapped addresses (all ERROR and no
       change), IDLE and BUSY (zero-wait OKAY), a deselected transfer, a
       write held by another slave's wait state with wrong data in those
       cycles, two pairs of pipelined transfers, ``DISCARD`` and ``irq``
       under the mask, windows during the cache load and while enabled
       (ERROR, read back after the disable), ``EST_BUSY`` during an estimate,
       cuts by ``smp_sop`` and by ``ENABLE``, and a clear of ``DISCARD``
       against a discarded word moved one cycle at a time.
     - 3
   * - reset check
     - ``scripts/reset_x_check.sh``, below
     - 12

Finding 5 (tie-off pins), 7 (cell budgets), 9 (floorplan) and 10 (loop-phase
assertion) are not bench matters, and neither is finding 16 (the final
revision's area). Finding 17 belongs to the bus unit test. Findings 6, 15 and
18 to 20 belong to the final revision: 6, 18 and 20 are covered by the final
runs below (``cfo_back_to_back`` and ``cfo_range``), while no bench runs
``cfo_window`` (finding 15) yet and no check covers finding 19.

Final revision
~~~~~~~~~~~~~~

With ``+revision=final`` the bench expects ``ID`` 0x444D0002 and the two
registers at 0x028 and 0x02C, and unmapped addresses from 0x030. Without it,
0x028 and 0x02C must answer ERROR. Every run of the table above also runs on
the final revision, where ``CORRECT`` stays clear and the specification
(section on the final revision, ``Range and rate``) requires the base's
decisions, ``NOISE`` and counters. The base's case files apply unchanged, and
their ``frequency.hex`` gives ``FREQUENCY`` zero for every packet.

``FREQUENCY`` is read with ``NOISE`` at word 900 of every packet for which the
case gives a value, because the interface document (``Frequency correction``)
loads the three estimate registers together when an estimate ends. At word 40
of every packet and at the end of a case the bench reads ``NOISE``,
``EST_CYCLES`` and ``FREQUENCY`` again, and they must still hold the last
finished estimate, or zero after a core reset. A cut packet whose cut came
before its word 63 or less than 512 cycles after it cannot have finished its
estimate (the shortest program takes 2,933 cycles), so it must leave them as
they were. After a later cut that the case gives no ``NOISE`` for, the bench
skips this check until the next finished estimate.

The runs below exist only for the final revision, and their names begin with
``revision=final,``, which the table leaves out. Each begins with the case's
``CFO_CTRL`` write that sets ``CORRECT``, and ends with a core reset after
which ``CFO_CTRL``, ``NOISE``, ``EST_CYCLES`` and ``FREQUENCY`` must read 0.
Besides the bit-exact bytes and ``FREQUENCY``, each value of ``FREQUENCY``
must lie within 1.46e-3 cycles per sample of the case's offset at sample
71.5, the margin that the range rule of the specification allows (7.4e-4
without noise plus three deviations of 2.4e-4). This catches a sign or scale
error that the model and the RTL might share. The runs at line rate with the
decoder always ready must see no back-pressure on the sample port.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12

   * - run
     - stimulus and checks
     - covers
   * - ``test=cfo_workload``
     - The workload case with ``CORRECT`` set: five packets back to back at
       line rate on the multipath channel with an offset of 1e-5. Every byte,
       ``NOISE`` and ``FREQUENCY``, no back-pressure, and
       ``FIGURE symbol_cycles``, which must be 8.0 or less.
     - 1, 6; throughput, ``Cycles``
   * - ``test=cfo_range``
     - Four packets at -4e-3, -1e-3, +2e-3 and +5e-3, 25,000 idle cycles
       apart, multipath at 16 dB.
     - ``Range and rate``, first row
   * - ``test=cfo_edge``
     - Two packets at +6.0e-3 and -6.0e-3.
     - ``Range and rate``, first row
   * - ``test=cfo_past``
     - A packet at +9e-3, then one at +1e-3. The first must close with 768
       bytes and ``dec_eop`` without ``dec_err``, be counted in
       ``PKT_COUNT``, give a wrapped ``FREQUENCY`` (within 1.46e-3 of
       9e-3 - 1/64), and a ``NOISE`` at least ten times that of the second.
     - ``Range and rate``, third row
   * - ``test=cfo_drift``
     - Two packets back to back with the offset drifting at 2.4e-7 cycles a
       sample per sample from +2e-3.
     - ``Range and rate``, rate limit
   * - ``test=cfo_back_to_back``
     - Four packets back to back at line rate at +5e-3, -5e-3, 0 and
       +2.5e-3. The equalizer reads one packet while the estimator reads the
       next with another frequency, and every tail word belongs to the next
       packet but is turned with its own packet's frequency.
     - 6; ``Derotator``
   * - ``test=cfo_zero``
     - The ``single`` stream with ``CORRECT`` set. The estimate is -181 and
       the bytes differ from ``single`` only in the last two.
     - ``Derotator`` (point 0 passes a sample unchanged)
   * - ``test=cfo_toggle``
     - Three packets back to back, ``CORRECT`` cleared after word 65 of the
       first and set after word 65 of the second. The second packet has
       ``FREQUENCY`` 0 and the others are corrected. ``EST_CYCLES`` of the
       third must exceed that of the second by 812, within 16 cycles, and
       ``CFO_CTRL`` reads 1 at the end.
     - ``Frequency correction``; ``Cycles``
   * - ``test=cfo_cut``
     - A packet at +3e-3, the next cut after 70 words (in its frequency
       step) by a packet at -3e-3, back to back. At word 40 of the third
       packet the registers still hold the first packet's values, and the
       third is decoded from its own preamble.
     - ``Frequency correction`` (a cut in the frequency step)
   * - ``test=registers``
     - The base run, plus ``CFO_CTRL`` and ``FREQUENCY`` reset values, a
       write to ``FREQUENCY`` ignored, ``CFO_CTRL`` holding bit 0 alone,
       0x034 unmapped, an estimate with ``CORRECT`` set cut in its frequency
       step (``NOISE``, ``EST_CYCLES`` and ``FREQUENCY`` stay 0), and
       ``CFO_CTRL`` kept by a fabric reset and by both resets with
       ``test_mode`` high, and cleared by a core reset.
     - address map

The section names in the last column are those of the specification's final
revision, and ``Frequency correction`` and the address map are the interface
document's. The list of the final revision's design description holds the
first nine runs, ``test=registers``, ``test=stall`` and ``test=both_resets``
with seed 3 followed by ``test=divisor``, all with ``+revision=final``. The
other base runs on the final revision are run by hand, because a bench may
list twelve runs at most.

Resets in traffic
~~~~~~~~~~~~~~~~~

The three reset runs first measure a bridge transfer, 12 ``clk`` cycles from
the address phase of a read of ``ID`` to its response. For every offset of 0
to 13 core cycles they start transfer A and assert the reset at that offset
plus a random fraction of a cycle. Transfer A writes ``IRQ_MASK`` and B reads
it, or A reads ``ID`` and B writes ``IRQ_MASK``. ``rst_n`` is held for
exactly four ``hclk`` cycles (80 ns) and ``hresetn`` for exactly four ``clk``
cycles (48 ns). Transfer B is offered in the first cycle after the last reset
ends, as a pipelined address phase behind A if A is still waiting. No reset
edge is placed within 0.3 ns of a clock edge, so that the bench never races a
clock in one time step. The first reset of each run falls 1,200 to 1,600 words
into a packet while bytes are on the port. After that, the core reset runs
re-enable the block and start a new packet before each reset, and the fabric
reset run goes on with the same packet.

The bench classifies B by its response and its effect. It is not taken when it
gets a zero-wait OKAY and changes nothing, refused when it gets ERROR and
changes nothing, and carried out otherwise. It must fall into the table of the
first access after a reset in the bus section, computed from the measured time
of its address phase. Once every window of that table has passed, a read of
``IRQ_MASK`` must be OKAY and show 0 after a core reset. After a fabric reset
alone it must show the value before A, or A's value if A was cut, or B's value
if B was carried out. A read of ``ID`` under a reset that ends OKAY must return
``ID``. An A that ends OKAY more than five ``hclk`` cycles after ``rst_n`` fell
is an error. ``irq`` must be low when ``rst_n`` rises, stay low after a core
reset, and come back after a fabric reset, since ``DISCARD`` stays set.
``CTRL`` must read 0 after a core reset and 1 after a fabric reset.

Throughput figure
~~~~~~~~~~~~~~~~~

``FIGURE symbol_cycles`` is the time between the last bytes of packets 0 and 3
of the workload run, divided by the 3 x 3,168 symbols of packets 1 to 3. The
source runs at one word every 8 cycles and the decision port is always ready,
so a block that keeps the rate gives 8.0. Packet 4 is left out, because its
tail words never arrive and it ends only after the tail time-out of the
buffer section. Its last byte came 26,395 cycles after that of packet 3,
against 25,344 for each of the others. The figure is printed with three
decimals.

Results
~~~~~~~

``signoff run signoff/demod.toml --only lock,design,bench`` on the base RTL,
which builds the bench with Verilator 5.046 and the kit views of
``tb/models/``, 12.0 ns ``clk`` and 20.0 ns ``hclk``, one thread a run. The
times are the wall times of each run on the shared build machine, which ran
other jobs at a load average near 10, without the build.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - time
     - result
   * - ``test=workload``
     - 145,396
     - 15.2 s
     - pass, ``symbol_cycles`` 8.000 (packets 25,344 cycles apart),
       ``EST_CYCLES`` 2,933 for every packet, no back-pressure
   * - ``test=stall``
     - 150,741
     - 16.8 s
     - pass, packets 2 to 4 each 24,976 cycles
   * - ``test=silence``
     - 44,021
     - 4.5 s
     - pass
   * - ``test=gap``
     - 110,301
     - 13.1 s
     - pass
   * - ``test=framing +then=divisor``
     - 144,996
     - 28.2 s
     - pass, the packet cut at 500 words gave nothing, ``NOISE`` 92 and 88
       with the divisor of 12,822,001
   * - ``test=cut_stall``
     - 121,824
     - 13.6 s
     - pass, held byte then closing byte
   * - ``test=disable``
     - 125,646
     - 11.8 s
     - pass
   * - ``test=core_reset``
     - 48,231
     - 4.4 s
     - pass, B refused 19 times of 19
   * - ``test=fabric_reset``
     - 44,405
     - 4.6 s
     - pass, B not taken 14 times of 14
   * - ``test=both_resets +seed=3``
     - 47,163
     - 6.0 s
     - pass, 6 not taken, 8 refused
   * - ``test=both_resets +seed=8``
     - 47,165
     - 5.2 s
     - pass, 5 not taken, 9 refused
   * - ``test=registers``
     - 19,979
     - 2.2 s
     - pass, the table read and write in the cache load took 87 and 85
       cycles, against 13 for a plain access
   * - all twelve
     - 1,049,868
     - 107 s
     -

The ``framing +then=divisor`` row comes from a later run of the same command
with three runs at a time, at a load average near 9. In that run the twelve
runs took 199 s, against 183 s with ``framing`` alone (13.8 s), and the total
of 107 s above is that of the list without ``divisor``. The check passes (16
of 16 items) but notes that the runs took more than 40 s in all, which slows
the gate-level and mutant checks. On an idle machine an earlier version of the
same twelve runs took 15.5 s under the same command.
Every run also passed when every register and memory started at all ones
(``+verilator+rand+reset+1``) and from two random starts, as in the
gate-level check, and ``both_resets`` passed with seeds 1 to 30, on the bench
before the final revision's additions. These were not repeated since.

The ``registers`` row comes from a later run of the same command, after the
run gained its window accesses in a cache load. The other runs gave the same
cycle counts there.

Some checks were seen to fail. A changed expected byte gives a mismatch at
that byte, and an input count one too high gives the wrong ``DISCARD_COUNT``
and ``IRQ_STATUS``. An earlier ``dout`` failed ``cut_stall`` by offering a
second byte of the cut packet before its closing byte, 2 bytes instead of 1
with any hold, and the current ``dout`` passes. Further checks have not yet
been shown to fail on a broken design.

On the base RTL every run with ``+revision=final`` fails, first on ``ID``
(0x444D0001 against 0x444D0002) and then on the ERROR answers of ``CFO_CTRL``
and ``FREQUENCY``, and a ``cfo_`` run without ``+revision=final`` stops at
its start. A copy of ``rtl/ahb.sv`` that also maps 0x02C fails
``test=registers`` on the base with an OKAY read and write of 0x02C.

On the final revision, one changed ``FREQUENCY`` value in a copy of
``cfo_zero`` fails that run at word 900 and at the end of the case, and one
changed decision byte in a copy of ``cfo_back_to_back`` fails that run at the
byte. The word-40 check first failed ``test=disable`` on the final revision,
where the bench took a packet's ``NOISE`` from its case although the run had
cut that packet after 100 words, so that its estimate was aborted. The bench
now uses a case's ``NOISE`` only for a packet sent with at least 814 words.

Results of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is the base sources with ``eco/final.patch`` of commit e12bc07
applied, and ``make final_src`` writes its file list. The twelve runs of the
final revision's list ran under ``signoff run ... --only design,bench`` with a
scratch configuration that includes ``signoff/demod_final.limits.toml``
(design 14 of 14, bench 16 of 16, ``bench_symbol_cycles`` 8). The nine other
base runs with ``+revision=final`` ran in the same Verilator without
``signoff``, with the build of the section above. Every run passes.

.. list-table::
   :header-rows: 1

   * - run, all with ``+revision=final``
     - cycles
     - time
     - result
   * - ``test=cfo_workload``
     - 145,514
     - 12.2 s
     - pass, ``symbol_cycles`` 8.000, no back-pressure, ``EST_CYCLES``
       3,746 for every packet, ``FREQUENCY`` -1,117 to +278
   * - ``test=cfo_range``
     - 195,149
     - 13.3 s
     - pass, ``FREQUENCY`` -17,363, -4,743, 7,225 and 21,129
   * - ``test=cfo_edge``
     - 94,474
     - 6.6 s
     - pass, 25,025 and -26,690
   * - ``test=cfo_past``
     - 94,474
     - 6.3 s
     - pass, -26,327 (wrapped) with ``NOISE`` 16,634, then 3,560 with
       ``NOISE`` 784
   * - ``test=cfo_drift``
     - 69,484
     - 5.3 s
     - pass, 8,678 and 14,595
   * - ``test=cfo_back_to_back``
     - 120,169
     - 9.9 s
     - pass, 21,633, -21,849, -317 and 10,457
   * - ``test=cfo_zero``
     - 44,139
     - 5.0 s
     - pass, -181
   * - ``test=cfo_toggle``
     - 94,874
     - 11.2 s
     - pass, ``EST_CYCLES`` 3,746, 2,934 and 3,747 (813 more with
       ``CORRECT`` set)
   * - ``test=cfo_cut``
     - 70,044
     - 6.0 s
     - pass
   * - ``test=registers``
     - 20,260
     - 1.7 s
     - pass, the table read and write in the cache load took 85 and 87
       cycles, against 14 for a plain access
   * - ``test=stall``
     - 150,781
     - 12.6 s
     - pass
   * - ``test=both_resets +seed=3 +then=divisor``
     - 116,563
     - 24.3 s
     - pass, 6 not taken, 8 refused, then ``NOISE`` 92 and 88 with the
       divisor of 12,822,001
   * - the twelve above
     - 1,215,925
     - 93 s
     -
   * - ``test=workload``
     - 145,431
     - 34.1 s
     - pass, ``symbol_cycles`` 8.000, ``EST_CYCLES`` 2,934, the base's
       bytes and ``NOISE``
   * - ``test=silence``
     - 44,056
     - 9.3 s
     - pass
   * - ``test=gap``
     - 110,336
     - 22.8 s
     - pass
   * - ``test=framing``
     - 75,676
     - 15.0 s
     - pass
   * - ``test=cut_stall``
     - 121,864
     - 26.2 s
     - pass
   * - ``test=disable``
     - 125,681
     - 26.4 s
     - pass
   * - ``test=core_reset``
     - 48,231
     - 9.1 s
     - pass, B refused 19 times of 19
   * - ``test=fabric_reset``
     - 44,405
     - 8.0 s
     - pass, B not taken 14 times of 14
   * - ``test=both_resets +seed=8``
     - 47,165
     - 8.3 s
     - pass, 5 not taken, 9 refused

The times of the last nine come from a build without sign-off's
optimization, two runs at a time on the loaded machine, and are not
comparable with the others. ``EST_CYCLES`` is 2,934 with ``CORRECT`` clear
and 3,746 with it set, as the specification gives for 12 taps at line rate.
The third packet of ``cfo_toggle`` took 3,747, one cycle more, after the two
``CFO_CTRL`` writes had shifted the source against the buffer's slots. The
twelve runs took 93 s together, against the 40 s that the bench check aims
at, so the gate-level and mutant checks of the final revision will be slow.
``cfo_range`` alone is 195,149 cycles, because its packets are 25,000 idle
cycles apart. The ``both_resets +seed=3 +then=divisor`` row comes from a later
sign-off run with three runs at a time, in which the twelve runs took 255 s,
and the total of 93 s is that of the list without ``divisor``.

The final revision's ``registers`` row was measured again, alone, after the
run gained its window accesses in a cache load, in a Verilator build with
sign-off's options.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_x_check.sh`` runs ``demod`` in Icarus Verilog 13
(``-g2012``) with the kit views, both resets at their minimum lengths and 400
``clk`` cycles after them. It fails if a control output (``smp_ready``,
``dec_valid``, ``dec_sop``, ``dec_eop``, ``dec_err``, ``ahb_hreadyout``,
``ahb_hresp``, ``irq``) is unknown at any clock edge from the second ``hclk``
edge in reset on.

On the RTL as written the script fails, because Icarus cannot read the
design. It rejects every concurrent assertion with ``disable iff`` (in
``ahb``, ``dout``, ``eq``, ``est``, ``mf``, ``pbuf``, ``trb`` and ``trl``),
and ``-gno-assertions`` does not help. Once those are out, it also rejects
``rtl/est.sv`` line 270, a choice between two enumeration constants assigned
to an enumerated field, without a cast. With copies in the build directory
that leave out the assertions and write that line as an ``if``, the check
passes with no unknown output. With a further copy of ``dout.sv`` whose
``count`` register has no reset, it fails with ``dec_valid`` unknown from the
first edge on and exits 1.

Not covered
~~~~~~~~~~~

* Counter wrap at 2^32.
* An event and a clearing write of ``IRQ_STATUS`` in the same core cycle. The
  ports do not show which core cycle a write reaches, so the bench checks
  only that the bit goes from cleared to set exactly once as the word moves
  later, and that every word is counted.
* ``NOISE`` of a packet cut before word 900, and the estimate of a packet cut
  between words 814 and 900.
* Scan and test mode, which are held low.
* In the final revision, the error rate of a corrected packet (within a
  factor of 2.5 of the base's), which needs the transmitted symbols. The
  bench has only the model's decisions.
* A ``CFO_CTRL`` write whose response falls around word 63 of a packet, where
  the interface document lets either packet take it. Every case places its
  writes clear of word 63.
* Exact ``EST_CYCLES`` of the final revision (2,934 and 3,746 at 12 taps).
  The specification gives them for one pattern of buffer traffic, so the
  bench checks only the bound and the 812 cycles of the frequency step.
* Mutants. ``signoff``'s mutant check stops before its first mutant,
  because with no mutant on, ``test=workload`` fails on the RTL as Yosys
  reads it (packet 0 byte 0 is 0x180, expected 0x1B8), while the same run
  passes on the RTL itself. Every run that decodes data fails there in the
  same way, and ``test=registers`` passes.
* Gate-level runs, which need the synthesized netlist.
