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
