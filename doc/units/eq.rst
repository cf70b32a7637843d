Equalizer
---------

The equalizer ``eq`` is the complex T/2 FIR of the section on the equalizer
and estimator, with N = ``EQ_TAPS`` taps and the offset A = N/2 + 7 (for an
odd N the division rounds down). Any N from 12 to 24 is accepted. Each slot
takes one sample word and produces one output pair e[2j], e[2j+1]. Every tap
has one real 8 x 12 multiplier, which forms the eight real products of its tap
for the pair in the eight cycles of a slot. A pipelined adder tree adds the
products of all taps. The operands of every multiplier are registered, so a
multiplier has a whole cycle to itself.

Arithmetic
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input sample x
     - 8-bit I and Q, as in the sample word
   * - shadow tap
     - 16-bit I and Q, 1.0 = 4096
   * - active tap w
     - 12-bit I and Q, 1.0 = 256, the shadow tap shifted right by 4
       (arithmetic, so it rounds toward minus infinity)
   * - product and sums
     - exact, 20-bit products, 24 bits after the tree for N up to 16 and
       26 bits above
   * - output e
     - 10-bit I and Q at the input scale, (sum + 128) >> 8, so the division
       by 256 rounds half up, then saturated to -512..511

A tap of 1.0 passes a sample unchanged, so a unit-gain equalizer keeps the
input scale. The two extra output bits leave room for a gain of four.

Schedule
~~~~~~~~

``in_valid`` loads the word and its flags into a hold register. At the next
``slot_start`` the held word is shifted into the delay line, newest sample at
position 0, and the slot's products start in the following cycle. A word
that arrives in a slot start cycle is therefore kept for the next slot. At
most one word may arrive between two slot starts.

Pair j is complete once word m = j + D is in, with D = ceil(A/2), because
e[2j+1] needs x[2j+1+A]. In the delay line, e[2j+1] uses positions B + i and
e[2j] positions B + 1 + i for tap i, with B = 2D - A. The line holds N + B + 1
samples. The step counter runs eight steps in the eight cycles after the slot
start.

.. list-table::
   :header-rows: 1

   * - step
     - output
     - product in every tap
   * - 0, 1, 2, 3
     - e[2j]
     - Re w Re x, Im w Im x, Re w Im x, Im w Re x
   * - 4, 5, 6, 7
     - e[2j+1]
     - the same four

Each step selects its operands in one cycle and multiplies in the next. The
products are summed four to a stage in the tree, two stages for N up to 16
and three above. After the tree, each even step is kept with 128 added, and
the following odd step completes the real part (step 1 taken from step 0) or
the imaginary part (step 3 added to step 2). That part is shifted by 8 and
staged. With three tree stages the pair is complete at the end of cycle 5 of
the next slot. It waits in the staging register and is released in cycle 6,
saturated on its way into the output register, so ``out_valid`` is high in
cycle 7 of the slot after the one that took the word. Saturating at the
release keeps it out of the cycle of the wide final addition. If no slot follows, the pair waits for the next one. That keeps the
stream to the matched filters at one pair a slot, never in a slot start
cycle, even when slots stop and restart.

Output stream
~~~~~~~~~~~~~

The matched filter of symbol i uses e[2i] to e[2i+7], so symbols 64 to 3,167
need e[128] to e[6341], which are pairs 64 to 3,170. The equalizer emits
exactly these 3,107 pairs for each packet, ``out_first`` with pair 64 and
``out_last`` with pair 3,170. It counts words from the one with ``in_first``
(word 62) and stops counting at ``in_last`` (word 3,183). Words outside the
range are shifted into the delay line but start no products. A new
``in_first`` restarts the count, so a cut packet simply stops emitting and
the new packet starts cleanly.

The flags and samples stay in the output registers until the next strobe.

Head and tail
~~~~~~~~~~~~~

Output e[n] uses the samples x[n + A - N + 1] to x[n + A]. At the first
needed output, e[128], the oldest sample is x[128 + 8 - ceil(N/2)], and that
is at least x[124] for every N up to 24. Sample 124 is the first sample of
word 62, so EQ_HEAD = 2 words ahead of symbol 64 fill the delay line. The
line still holds samples of the previous packet when word 62 arrives. They
reach only outputs below e[116 + ceil(N/2)], and none of those is emitted.

At the last needed output, e[6341], the newest sample is x[6341 + A], which
is at most x[6360] in word 3,180, or 13 words after symbol 3,167. The other
three tail words give the slots that carry the last pair through the
equalizer and the matched filters. With word m delivered in slot m, the
equalizer takes it in slot m + 1, strobes its pair in slot m + 2, and the
matched filters take the pair and emit the symbol in slot m + 3. Symbol 3,167
thus leaves the matched filters no later than the slot of word 3,183, which
is EQ_TAIL = 16 words after symbol 3,167.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - A
     - D
     - oldest sample of e[128]
     - word that completes pair 3,170
     - slot in which symbol 3,167 leaves ``mf``
   * - 12
     - 13
     - 7
     - 130
     - 3,177
     - 3,180
   * - 16
     - 15
     - 8
     - 128
     - 3,178
     - 3,181
   * - 20
     - 17
     - 9
     - 126
     - 3,179
     - 3,182
   * - 24
     - 19
     - 10
     - 124
     - 3,180
     - 3,183

The units behind the matched filters need further slots for the last
symbols. Those slots come from the next packet or from slots that ``seq``
runs without a word.

Taps
~~~~

The shadow taps are ``EQ_TAPS`` registers of {im[15:0], re[15:0]}. The
estimator writes one a cycle with ``tap_wr_en``, ``tap_wr_index`` and
``tap_wr_data``. An index of ``EQ_TAPS`` or more is ignored. The two read
ports are combinational, and an index of ``EQ_TAPS`` or more reads zero. A
write shows on the read data from the cycle after it.

``tap_swap`` copies every shadow tap, shifted right by 4, into the active
taps at the end of its cycle. A write in the same cycle as the swap is not
seen by the swap. The swap leaves every emitted pair correct if it comes in
any cycle from the start cycle of the slot after the one that takes word
3,170 + D of the old packet, up to the start cycle of the slot that takes word
64 + D of the new packet. ``seq`` swaps in the slot that delivers the new
packet's word 62, which is inside this window for every N. After a cut, that
slot computes the last pair of the cut packet, which may then mix old and
new taps. That pair is never used, since the packet was cut.

Clock gates and checks
~~~~~~~~~~~~~~~~~~~~~~

Each gate is a ``clock_gate`` wrapper with ``scan_en`` on its test enable.

.. list-table::
   :header-rows: 1

   * - instance
     - registers
     - enable
   * - ``shadow_tap[i].u_write_gate``
     - shadow tap i, 32 bits
     - write to tap i
   * - ``u_swap_gate``
     - active taps, 24 bits a tap
     - ``tap_swap``
   * - ``u_hold_gate``
     - hold register, 34 bits
     - ``in_valid``
   * - ``u_line_gate``
     - delay line, 16 bits a sample
     - a held word taken at slot start

Two assertions check the stream rules: ``word_per_slot`` (no word arrives
while another is held, except in the slot start cycle that takes it) and
``pair_released`` (a pair is released before the next one completes).

Model
~~~~~

``model.eq.equalize(words, shadow_taps, eq_taps)`` takes the packet's words
62 to 3,183 (3,122 values) and the shadow taps as (re, im) pairs, tap 0
first, and returns e[128] to e[6341] as (i, q) pairs, element k being
e[128 + k]. ``output_delay(eq_taps)`` gives D.

Unit test
~~~~~~~~~

``tests/unit/eq/run.sh`` writes the vectors with ``gen_vectors.py`` and runs
``tb_eq`` at 12, 16 and 24 taps. Each run feeds four packets: a full packet
with full-range taps (most outputs saturate), a packet cut after 1,000 words,
a packet with taps near a unit impulse, and a full packet that stops for 40
cycles without slots in the middle. Slots have random gaps, with a random
``slot_cycle`` in the gaps. Each word arrives in a random cycle of its slot
or gap. The taps of the next packet are written in shuffled order during the
current packet, the first of them in the swap cycle. The bench compares every
pair and flag with the model, checks that ``out_valid`` comes only in slot
cycle 7, and checks both read ports against the written taps in every cycle.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - slots
     - pairs compared
     - mismatches
     - tap reads compared
   * - 12
     - 10,386
     - 10,312
     - 0
     - 175,090
   * - 16
     - 10,386
     - 10,311
     - 0
     - 174,882
   * - 24
     - 10,386
     - 10,309
     - 0
     - 175,039

The odd counts 13 and 17 were run once as well, with vectors from
``gen_vectors.py --taps 13 17 --out DIR``, and gave no mismatch. The run with
``+corrupt`` flips one bit of one expected pair and must fail.

The bench changes its inputs on the falling edge. Under Verilator, a
nonblocking write made just after a rising edge reaches a flop on a gated
clock before that flop samples it, which the hardware would not do.
