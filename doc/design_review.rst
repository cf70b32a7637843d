Design review
=============

The plan was reviewed before any design work by reading the statement of work
and the plan alone and working concrete cases through it. A second reading
later added four cases on framing, resets and the enable. Every finding below
came with a failing case, and the plan or the specification now carries the
fix. The last column names the test or run that covers it. Bench runs are
named by their plusargs (``+test=workload`` is the run ``test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The estimator overran its bound. The single-port Gram memory was counted
       at two words a cycle and the solve vectors lived in it, so the program
       took 6,857 cycles at 24 taps (12,600 with the vectors in memory), the
       buffer peaked near or past its 1,024 words and line rate was lost.
     - high
     - The estimate, the autocorrelation rows and the residual energy sit in a
       register file, the taps iterate in the equalizer's shadow taps, and one
       Gram read feeds both lanes. The recount is 5,080 cycles at 24 taps, the
       bound 6,000 cycles (750 slots) with the final revision, and the lag at
       most 814 words.
     - RTL assertion on the estimator latency, ``test=workload`` at line rate,
       cycle counts per step in the estimator section at 12, 16 and 24 taps
   * - 2
     - The traceback flush was too long. With 256-step banks a packet end left
       544 to 640 undecided symbols against 64 idle slots, so every packet lost
       slots. After back-pressure there were no idle slots at all, and the next
       packet could overwrite undecided survivor words.
     - high
     - Six blocks of 128 steps that restart at each packet. The flush reads at
       one word a cycle while the next packet writes into the three free
       blocks, and a free block is part of the slot-start condition.
     - ``test=stall`` (decision-port stall over at least three packet
       boundaries, bit-exact, no lost slots), traceback unit test
   * - 3
     - A reset of one domain alone broke the bridge toggles. After ``rst_n``
       alone following an odd number of accesses the fabric saw a false
       acknowledge and returned OKAY with stale data. After ``hresetn`` alone
       the core saw a phantom request and replayed the last write.
     - high
     - Each reset also clears the other domain's half of the bridge through a
       reset synchronizer there, and the fabric side answers ERROR on its
       synchronized core-reset flag before it looks at the acknowledge.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets``, bus
       unit test, crossings check
   * - 4
     - The last symbols of a packet waited for the next packet, because the
       equalizer and matched-filter span reaches past word 3,167. A lone packet
       never finished, and a packet before a gap was decided on unrelated
       samples.
     - high
     - A tail of words after each packet that needs no input (see case 11 for
       what the tail holds).
     - ``test=silence``, ``test=gap``
   * - 5
     - Turning port 0 of each macro toward the core put the port 1 tie-off pins
       against the die edge, where no tie can reach them.
     - medium
     - Every macro stands 10 um off the die edge, charged to the outline.
     - floorplan check in CI, routing and LVS of the first routed run
   * - 6
     - One NCO could not serve two packets in the final revision, because the
       equalizer reads packet n while the estimator reads packet n+1 out of
       order, and the frequency step needs unrotated samples.
     - medium
     - A frequency register for each reader, double-buffered with the taps,
       the angle taken as frequency times sample index, and a raw path for the
       frequency step.
     - ``revision=final,test=cfo_back_to_back`` (different offsets in
       back-to-back packets)
   * - 7
     - The cell budgets left out the multipliers, so the design came to about
       46,000 cells and 12 taps could not reach 38,000.
     - medium
     - Budgets of 14,000 (trellis), 9,000 (estimator) and 4,500 (branch
       metrics), 43,000 in all. The model's fixed-point study sets the widths,
       and the first synthesis corrects the planned size if needed.
     - cell count by unit at the first synthesis, under runs/
   * - 8
     - An early start of packet overran the estimator and the buffer. With the
       next ``smp_sop`` 100 symbols in, the new preamble waited 1,214 words
       for the busy estimator.
     - medium
     - An early ``smp_sop`` cuts the old packet: its estimate is abandoned, its
       output is closed with ``dec_eop`` and ``dec_err`` if a byte has left,
       and the new packet starts. Stray and surplus words are discarded and
       counted.
     - ``test=framing``
   * - 9
     - The floorplan coordinates broke the LEF sizes. ``u_gram`` ended outside
       the core and three channels were 49.9 um.
     - low
     - The floorplan script computes every place from the LEF sizes, the
       outline, the edge margin and 50 um channels.
     - floorplan check in CI, placement check of ``signoff run --early``
   * - 10
     - The check that the trellis loop never uses a phase older than the
       previous slot could not be a testbench assertion, since the bench may
       not look inside the design.
     - low
     - An RTL assertion in the trellis.
     - the assertion fires on a mutant that delays the phase by one slot
   * - 11
     - A zero tail drops the samples that carry the last data symbols. On a
       clean single path at a delay of 8 T/2 samples, symbols 3,164 to 3,167
       appear only in the four words after the packet, and even at no delay
       the last 3RC pulse runs two symbols past it. A model with the same zeros
       passes bit-exact tests.
     - high
     - The tail holds the words that follow the packet in the buffer, which
       are the next packet's first words when they have arrived, and zero only
       where nothing has arrived. Its 16 words cover the channel, the
       equalizer span and the matched filters at every legal ``EQ_TAPS``.
     - ``test=silence`` on a clean path at delay 8, ``test=workload``
       (tails from the next packet)
   * - 12
     - An asynchronous reset of one domain changes bridge state that the other
       domain's running logic samples. An AHB write waits for the core and
       ``rst_n`` falls just before an ``hclk`` edge, so ``ahb_hreadyout`` and
       ``ahb_hresp`` can settle apart (OKAY for a dropped write, or a malformed
       ERROR). ``hresetn`` falling near a ``clk`` edge can clear the core half
       during a register write, so only some bits load.
     - high
     - Both edges of the other domain's reset are synchronized, each bridge
       half is cleared synchronously from that flag, and each toggle is
       delayed one stage beyond it. The crossing address and data are not
       reset.
     - bus unit test, ``test=core_reset``, ``test=fabric_reset``, crossings
       check
   * - 13
     - A cut while the packet's first byte waits on the decision port breaks
       the handshake or leaves the packet open. Dropping the offered byte
       breaks valid/ready, and keeping it without a closing byte starts a
       packet that never ends.
     - medium
     - A byte counts as sent once offered. It stays until taken, the bytes
       behind it are dropped, and the closing byte with ``dec_eop`` and
       ``dec_err`` follows.
     - ``test=cut_stall``, decision output unit test
   * - 14
     - Clearing the enable in mid-packet was undefined. If the packet must
       finish first, the buffer waits for words that never come and every
       table access fails until a core reset. If everything stops, the decoder
       never sees ``dec_eop``.
     - medium
     - Clearing ``ENABLE`` cuts the open packet, complete packets finish, and
       then ``IDLE`` rises. Input is discarded until a new ``smp_sop`` after
       the demodulator runs again.
     - ``test=disable``

Final revision
--------------

A review of the final revision's specification worked its cases through in
the same way and found faults 15 to 17. Rows 18 to 20 are the places where
the specification had already departed from the plan's final revision, each
with the failing case that the specification gives. The review was
made before the final revision's RTL existed; the last column names the
tests that cover each row now. Figures of
the form "a model that ..." come from runs of the reference model with that
one step changed, outside the tree.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The bus rule for ``CFO_CTRL`` near word 63 left out the crossing.
       ``regs`` writes the register in the cycle in which it takes the
       request, and the response comes 60 to 100 ns later. A write taken in
       the cycle after word 63 still reaches that packet's estimate, but its
       response comes after word 63 was taken, where the rule said "only
       from the next packet". A bench written from the interface would
       expect the packet uncorrected and get it corrected.
     - medium
     - The rule has a window. A response before word 63 is offered applies
       to that packet, one more than 2 Tc + 5 Th (124 ns) after word 63 is
       taken only from the next, and in between either can happen.
     - ``revision=final,test=cfo_zero,then=cfo_window``: a posted write
       answered 44 to 120 ns after word 63, with both outcomes listed. The
       bench derives the allowed outcomes from the response time and fails
       on any other. With seeds 1 to 9 the response comes 76.8 to 79.8 ns
       after word 63 is taken and the write applies to that packet. The
       model self-tests check both outcomes.
   * - 16
     - The area check started from 43.6% after the clock tree, although
       the 48% limit applies to the final layout, and it counted two table
       lookups where two samples need C and S each. From the routed base
       (44.2%, 2,537 cells a point) its own 6,300 cells give 46.7%, not
       46.0%. A trial synthesis of the arithmetic gives 3,974 cells for the
       derotator (2,800 planned) and 2,202 for the phase unit (1,500).
     - medium
     - The estimate counts from the routed base with four lookups and the
       trial-synthesis figures: 8,176 cells and 47.4%, which leaves 0.57
       point (about 1,440 cells) for timing and hold repair.
     - The first synthesis of the final revision (run final-1) adds 7,376
       cells and 5.35% of standard-cell area to the base. Its first layout
       (run final-2) gives 46.0% with the clock tree, before the antenna
       diodes and the ECO stage.
   * - 17
     - The bus unit section still had ``ahb`` answer 0x028 to 0x3FC with
       ERROR without crossing, and the bus unit model used the same rule. An
       ``ahb`` built from it refuses ``CFO_CTRL`` and ``FREQUENCY``, so
       ``CORRECT`` can never be set.
     - low
     - The final revision's ``ahb`` leaves only 0x030 to 0x3FC unmapped,
       and ``gen_vectors.py`` has ``--revision final``.
     - Bus unit bench: the base program on the base RTL and the final
       program on the final RTL (``run.sh --revision final``, run by ``make
       final_unit``), 10 runs each, all passing. The final program fails on
       the base RTL with 505 errors.
   * - 18
     - The plan estimated the frequency at one lag (about 130 complex
       MACs). That fails whenever the main path is off the lag. On a single
       path at delay 6 with no offset and 16 dB, lag 8 gives 3.3e-3 and
       3.6e-3 cycles per sample and 1,692 symbol errors in two packets,
       where the base and 16 lags give none.
     - high
     - P is summed over the 16 lags of the LS estimate, 1,536 complex MACs
       in 768 ops. The step adds 812 cycles, and ``EST_CYCLES`` at 24 taps
       is 5,154 against the bound of 6,000.
     - ``python3 -m model.cfo`` (the delay-6 figures) and the self-test
       ``test_estimate_on_clean_channels``, which a single-lag step fails by
       1.0e-3 to 3.5e-3 cycles per sample on the delay-4 path, and the
       final revision's bench runs ``cfo_range`` and ``cfo_edge``.
   * - 19
     - The plan switched each reader's frequency with the taps. The taps
       swap at the start of a packet's second slot, but the equalizer reads
       word 62 in the first, which would then be turned with the previous
       packet's frequency.
     - low
     - The equalizer frequency is copied from the estimator's at
       ``read_start``, one slot before the taps. The next ``est_start``
       comes at least one cycle later.
     - No decision shows it. A model that turns word 62 with the previous
       frequency changes no byte of ``cfo_back_to_back``, ``cfo_range`` or
       ``cfo_drift`` at 12 taps, and at 24 taps only equalizer outputs 0 and
       1. The equalizer input monitor (``make final_eq_check``) holds every
       word that ``eq`` receives in the final revision's ``cfo_`` runs to
       the model's. A copy of the RTL whose equalizer frequency loads with
       ``tap_swap`` turns words 62 and 63 of every packet wrongly. It
       passes the bench's ``cfo_back_to_back`` and ``cfo_range`` runs and
       fails the monitor at word 62 of packet 0.
   * - 20
     - The plan put the frequency step just ahead of the LS step. The
       correlation reads rotated words, so with the step after it the
       correlation reads words turned by zero, and the LS estimate sees a
       channel that turns through the preamble.
     - high
     - The frequency step opens the program, and the first correlation
       fetch waits for the frequency (25 cycles and the derotator's fetch
       latency).
     - Self-tests ``test_first_rotated_read_waits_for_the_frequency`` and
       ``test_estimator_reads_its_preamble_turned_back``. In ``cfo_range`` a
       model whose LS estimate reads the words unrotated differs in 525 and
       644 of 768 bytes of packets 1 and 4, and the final revision's bench
       runs the case.
