Table cache reload, SRAM writes at a core reset, SRAM check derate
===================================================================

Three faults of the base RTL and constraints, mended in 51eb29a and carried
into the final revision by ``eco/final.patch``, which was made again against
the changed base and applies with no offset or fuzz. The layouts of both
revisions are built again with them (base-24 and final-11,
``runs/base-24-layout.rst``).

Table cache reload under a packet
---------------------------------

A packet received in full must be decoded as usual after ``ENABLE`` is
cleared. When firmware set ``ENABLE`` again while that packet was still in
the datapath, ``seq`` pulsed ``cache_load`` and ``mf`` shifted the 98 words
of the load through the tap, pseudo-symbol and trellis start and loop gain
registers. ``mf``, ``bmp`` and ``trl`` read those registers in every slot, so
for about 100 cycles the packet saw its taps and pseudo-symbols moved by one
or more entries. The words were the same, since the table memory had not
changed, but not in their places.

The new bench run ``reenable`` plays the ``single`` case, clears ``ENABLE``
two cycles after the last word is taken (output at byte 600) and sets it
again 0 cycles, then 100 cycles, after that write's response. On the RTL of
4ef50cb:

.. code-block:: text

   base   BENCH FAIL cycle 41430: packet 0 byte 674 is 0a2, expected 032 (err, eop, sop, data)
   base   BENCH FAIL cycle 85457: packet 0 byte 677 is 0f3, expected 01d ...
   final  BENCH FAIL cycle 41427: packet 0 byte 673 is 080, expected 000 (err, eop, sop, data)

Each packet still closed as a good one, with the counters as for the case.
With ``+reenable_delay=37`` the base gave 7 errors (bytes 674 to 677 and
767).

The tables can be written only while ``ENABLE`` is clear and ``IDLE`` is high
(the table window answers ERROR otherwise), so while any packet is held the
cache holds the table memory's words. ``seq`` therefore sends ``cache_load``
only when ``enable`` rises while ``idle`` is high, and ``RUN`` follows two
cycles after ``enable`` otherwise. This costs one gate. Writing the cache
entries in place by their index would also have kept them still, but needs a
write enable (a clock gate) for each of the 98 entries and a 32-bit bus to
all of them.

The other state that a running packet reads and that a load can change was
read in the RTL for the same pattern. The equalizer's active taps change only
at ``tap_swap``, in the slot after the one that delivers the next packet's
first word. The estimator reads its two Gram constants (``scale_shift`` and
``noise_divisor``) from the Gram memory during each estimate and uses them in
that estimate only, and the Gram window is closed while a packet is held. In
the final revision a packet takes ``CORRECT`` when its estimate starts, and
the equalizer's frequency swaps with the taps. None of these changes under a
packet.

.. list-table::
   :header-rows: 1

   * - run
     - 4ef50cb
     - 51eb29a and the bench of 1512334
   * - base ``+test=reenable``
     - FAIL, 3 errors
     - PASS, ``RUN`` in a read 2 cycles after the response
   * - base ``+test=reenable +reenable_delay=37``
     - FAIL, 7 errors
     - PASS
   * - final ``+test=reenable``
     - FAIL, 5 errors
     - PASS
   * - final ``+test=registers +then=reenable`` (77f4f81)
     - not run
     - PASS

Write enables at a core reset
-----------------------------

The Gram memory's write enable was ``~busy & fw_write``. ``fw_write`` keeps
the write flag of the last access that ``regs`` took, so after any register
write it stays high, and ``busy`` falls asynchronously with ``rst_n``. At a
reset during an estimate ``web0`` fell, ``csb0`` rose and ``addr0`` swung in
the same instant through different logic, and inside the macro's setup and
hold window the macro could take a write of the last firmware word at an
address made of bits of both. The Gram and table memories keep their words
across a core reset, so such a word stays wrong until firmware loads the
window again. The enable is now ``fw_take & fw_write``, which the reset can
only clear.

The table memory had the same form: its firmware service took
``~load_active``, which the reset raises, so with a firmware request waiting
for a cache load the write enable could rise at the reset. ``load_clear``, a
flop that equals ``~load_active`` from the first edge after a reset and is
cleared by it, takes its place. The packet buffer and the survivor memories
have enables of the same form (``write_now`` takes ``~read_issue``), but a
core reset clears every position that reads them, so a stray write there
changes nothing that is read later. They were left as they are.

Zero-delay simulation cannot show the race itself. Each SRAM wrapper now
asserts that ``we`` is never high while ``cs`` is low, which held before the
mend everywhere but in the Gram wrapper. A bench built from 51eb29a with the
old ``est.sv``:

.. code-block:: text

   +test=registers  [2478000] %Error: sram_512x32.sv:41: Assertion failed in demod_tb.dut.u_est.u_gram.write_selected
   +test=workload   [534000] %Error: sram_512x32.sv:41: Assertion failed in demod_tb.dut.u_est.u_gram.write_selected

With the mend, workload, stall, silence, gap, framing, cut_stall, disable,
core_reset, fabric_reset, both_resets (seed 3) and registers pass (one run
each), and ``tests/unit/mf`` and ``tests/unit/est`` pass. The table memory's
case has no test that failed before the mend, since its old enable never
rose without its select in a zero-delay run.

SRAM check derate
-----------------

Both modes' constraints derated the SRAMs' delays by 10% each way with
``-cell_delay``, which OpenSTA applies to arcs alone, so the macros' setup
(0.103 ns) and hold (-0.056 ns) checks carried no margin. On a scratch netlist
of one flop driving an SRAM's ``csb0`` (``sta``, typical libraries, 12 ns
clock):

.. list-table::
   :header-rows: 1

   * - derate
     - setup required
     - hold required
   * - ``-cell_delay`` alone
     - 11.8970 ns
     - -0.0560 ns
   * - with ``-late 1.10 -cell_check``
     - 11.8867 ns
     - -0.0560 ns
   * - with both ``-cell_check`` figures
     - 11.8867 ns
     - -0.0504 ns

The late figure acts on setup and the early one on hold, and every setup and
hold value of both views is 0.103 and -0.056 ns, so both figures make the
checks harder. The bound on an SRAM clock pin's lag behind its input
registers at ss becomes 0.62 ns (0.63 before) in ``flow/settings/cts.tcl``
and the physical section, and stays 0.19 ns at ff.

CI
--

``.ci/run`` now also runs ``make final_src`` and ``signoff run
signoff/demod_final.toml --only lock,design,bench`` beside the base's source
checks, so a base change that breaks the patch or the final revision's bench
fails the landing.
