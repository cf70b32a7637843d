Frequency estimate and derotator (final revision)
-------------------------------------------------

This section gives the arithmetic and the cycles of the final revision's
additions, which the section on the final revision describes. The model
(``model/est.py``, ``model/nco.py``) follows it bit for bit.

Frequency step
~~~~~~~~~~~~~~

The step reads packet words 8 to 31 and 40 to 63 unrotated. Window 1 holds
samples n = 16 to 63 and window 2 samples n = 80 to 127, so the two are 64
samples apart and 48 long. For each lag l = 0 to 15

    z1_l = sum over window 1 of x[n] conj(s[n-l]),   z2_l likewise over window 2

and the frequency comes from the angle of

    P = sum_l (z2_l >> 6) conj(z1_l >> 6)

Every sum is exact and every shift arithmetic, so it rounds toward minus
infinity.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - z1_l, z2_l
     - exact, 22-bit I and Q (at most 48 x 32,768 = 1,572,864 in magnitude)
   * - operands z >> 6
     - 16-bit I and Q, never saturated
   * - P
     - exact, 36-bit I and Q
   * - normalized P
     - both parts shifted by e = (bit length of m) - 15, to the right
       (arithmetic) when e is positive and to the left otherwise, m being
       the larger part taken as v, or ~v when negative. Both then fit 16
       bits and the larger has 15 magnitude bits
   * - angle
     - 16-bit signed, 2^16 = one turn, from the arctangent below
   * - frequency F
     - the angle, read as 16-bit signed with 2^22 = one cycle per sample,
       because the windows are 2^6 samples apart

The arctangent is a CORDIC of 16 steps on 18-bit x and y and a 20-bit angle
z (2^20 = one turn, kept modulo 2^20). It starts from the normalized P, and a
vector with a negative real part is first negated, with z = 2^19. Step i = 0
to 15 then updates all three from their old values:

    y >= 0:  x += y >> i,  y -= x >> i,  z += A_i
    y < 0:   x -= y >> i,  y += x >> i,  z -= A_i

with A_i = round(2^20 atan(2^-i) / 2 pi) = 131072, 77376, 40884, 20753, 10417,
5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5. The angle is (z + 8) >> 4
modulo 2^16, taken as signed. For example P = (1000, 1000) is normalized to
(32000, 32000) and gives the angle 8,192, one eighth of a turn. Over every
normalized input the angle is within 4.07 LSB of the exact arctangent of that
input. The figure comes from a run of ``arctangent`` over all 3,221,225,472
normalized inputs (every pair whose larger part has 15 magnitude bits). The
angle is at most 4.061 LSB above the exact one, at (1277, 16430) and its turns
by a quarter turn, the only four inputs beyond 4 LSB, and at most 3.39 LSB
below it. A zero P, which only a packet without signal gives, yields the
angle 18,183.

``frequency_step(preamble_words, gram_words)`` in ``model/est.py`` gives F
and the intermediate values, and ``arctangent(real, imag)`` the angle alone.

Derotator
~~~~~~~~~

Sample n of a packet is read as x[n] exp(-j 2 pi F n 2^-22):

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - phase
     - F n modulo 2^22, unsigned 22 bits, 2^22 = one turn. A multiply and
       a running sum give the same bits
   * - table point k
     - (phase + 2^11) >> 12 modulo 1,024, the nearest of 1,024 points
   * - C, S
     - round(2048 cos(2 pi k / 1024)) and round(2048 sin(2 pi k / 1024)),
       13-bit signed, from a quarter table Q[m] = round(2048 sin(2 pi m /
       1024)) of m = 0 to 256
   * - rotated sample
     - I' = (I C + Q S + 1024) >> 11, Q' = (Q C - I S + 1024) >> 11, each
       saturated to -128..127

Point 0 is (2048, 0), so a phase below 2^11 leaves the sample exactly as it
is. The table points are 0.35 degrees apart, and the worst phase error of
0.18 degrees moves a sample of 48 by 0.15 LSB. A sample whose magnitude is
above 127 can saturate after the turn, which a constant-envelope input at the
specified amplitude never has. The two samples of a word use n = 2m and
2m + 1, so their phases differ by F.

``nco.rotate_word(word, frequency, word_index)`` and ``nco.rotate_words``
give the words as a reader gets them.

Program
~~~~~~~

With ``CORRECT`` set the estimator runs these ops between the constants and
the correlation. Each word of a window is used by 16 ops, one a lag, in the
order and with the Gram reads of the correlation step, so the lanes and the
holding register serve it unchanged. Window 1 accumulates in the correlation
registers. The first op of each lag in window 2 moves z1_l >> 6 into the
estimate registers, which are 16 bits wide and free until the LS step, and
starts z2_l from zero in the correlation registers.

The estimator takes ``CORRECT`` in its ``est_start`` cycle and keeps it to
the end of the program. The interface document gives the rule for a
``CFO_CTRL`` write that comes close to that cycle.

.. list-table:: Frequency step, cycles from ``start`` with the buffer busy in cycles 0 and 4 of 8
   :header-rows: 1

   * - step
     - ops
     - issue cycles
   * - constants (words 0x100, 0x101) and first buffer word
     - 2
     - 0 to 4
   * - window 1, words 8 to 31
     - 384
     - 5 to 388
   * - window 2, words 40 to 63
     - 384
     - 389 to 772
   * - products, lane 0, one lag an op
     - 16
     - 773 to 788
   * - normalization (stage P of the last product op), 16 arctangent steps,
       rounding, shadow frequency written
     -
     - 795 to 812
   * - first rotated word requested, then the correlation as in the base
     - 912
     - from 813, first op 817

The step adds 812 cycles to every figure of the estimator's program. The
product op of lag l reads z2_l 16 ops after its last update, as the
correlation step does, so no gap is needed. The fetches of the correlation
words wait for the frequency, because a word fetched before it would be
rotated by zero.

.. list-table:: ``EST_CYCLES``, buffer busy in cycles 0 and 4 of 8
   :header-rows: 1

   * - ``EQ_TAPS``
     - base
     - final, ``CORRECT`` clear
     - final, ``CORRECT`` set
   * - 12
     - 2,933
     - 2,934
     - 3,746
   * - 16
     - 3,381
     - 3,382
     - 4,194
   * - 24
     - 4,341
     - 4,342
     - 5,154

With ``CORRECT`` clear the program is the base's, and the one extra cycle is
the derotator's stage on the first fetch. ``est.cycle_count(eq_taps, busy,
correct)`` gives these figures, with ``correct`` None for the base.

Buffer read side
~~~~~~~~~~~~~~~~

The two readers share one derotator after the bank select. The angle of a
read is formed in its grant cycle from the reader's frequency and the word
index, and travels with the read, so a frequency that changes later does not
touch a read already granted.

.. list-table::
   :header-rows: 1

   * - cycle after the grant
     - work
   * - 0
     - phase of both samples (F 2m and F 2m + F)
   * - 1
     - table points and lookups, C and S registered
   * - 2
     - bank data from the wrapper, eight products, rounding and saturation,
       registered
   * - 3
     - ``rd_valid`` and ``rd_data``, or ``eq_word`` loaded for the equalizer

So ``rd_data`` follows the grant by three cycles instead of two, and the
equalizer word is loaded at the end of slot cycle 3 with ``eq_valid`` in
cycle 4. An estimator read is never granted in the cycle of an equalizer
read, even on the other bank, because the derotator takes one word a cycle.
A request still waits at most three cycles, and the fetch FIFO of two words
stays ahead, because every word serves 16 ops.

Study
~~~~~

``python3 -m model.cfo`` repeats the figures below in about 90 seconds, with
the channel model of the signal section and a random carrier phase. The
largest error of the estimate without noise is taken over offsets of 0,
+-3e-3 and +-6e-3 cycles a sample, four packets each.

.. list-table:: Estimate error in cycles per sample
   :header-rows: 1

   * - channel
     - largest error, no noise
     - mean and deviation, 10 dB
     - mean and deviation, 14 dB
   * - single path, delay 4
     - +3.3e-4
     -
     -
   * - single path, delay 8
     - +1.5e-4
     - +1.8e-5, 2.2e-4
     - -0.1e-5, 1.2e-4
   * - single path, delay 12
     - -4.0e-4
     -
     -
   * - multipath
     - -1.6e-4
     - -1.0e-4, 2.4e-4
     - -9.1e-5, 1.4e-4
   * - three-ray
     - +1.2e-4
     -
     -
   * - echo
     - +7.4e-4
     -
     -

The error without noise grows with the offset, up to about 12% of it on the
echo channel, because the received energy is not spread evenly over the two
windows when paths interfere. Under noise the deviation is about twice the
Cramer-Rao bound of the 128 preamble samples.

.. list-table:: Symbol error rate at 12 taps, 8 packets a point on the same data and noise
   :header-rows: 1

   * - channel, Es/N0
     - base, no offset
     - final, no offset
     - final, +3e-3
     - final, -3e-3
     - final, +6e-3
     - final, -6e-3
   * - single path, 12 dB
     - 4.64e-3
     - 4.64e-3
     - 3.62e-3
     - 5.86e-3
     - 3.05e-3
     - 4.68e-3
   * - multipath, 14 dB
     - 2.48e-3
     - 3.38e-3
     - 3.13e-3
     - 6.27e-3
     - 3.82e-3
     - 6.02e-3

.. list-table:: Symbol error rate with a frequency ramp, offset +3e-3 at sample 71.5
   :header-rows: 1

   * - channel, Es/N0
     - no ramp
     - 2.4e-7 cycles a sample per sample
     - 5e-7
     - 1e-6
   * - single path, 12 dB
     - 3.62e-3
     - 3.42e-3
     - 4.64e-3
     - 4.72e-3
   * - multipath, 14 dB
     - 3.13e-3
     - 2.69e-3
     - 5.57e-3
     - 7.28e-3

Over the whole range the corrected packets stay within a factor of 2.5 of
the base's error rate without an offset, roughly 0.5 to 1 dB of Es/N0 on
the multipath curves of the signal section. Negative offsets cost more than
positive ones on the multipath channel. At the rate limit there is no loss,
and above it the multipath channel loses first. On the same data the base
without the correction makes 1.58e-2 and 1.07e-2 errors with an offset of
1e-3 (single path and multipath), and 0.148 and 0.145 with 2e-3.

Verification
~~~~~~~~~~~~

``python3 -m tests.model`` checks the table, the identity at a phase below
one table step, the derotator against floating point, the arctangent within
4.07 LSB of the exact angle at the three worst inputs of the exhaustive run
and on 20,000 random normalized inputs, the estimate on
clean channels and its wrap past the range, that both readers turn a sample
by its index in the packet, that ``CORRECT`` clear gives the base's estimate
and survivor words, the first rotated read after the frequency, and the
packet's ``CORRECT`` value taken at word 63. Each of these fails on a model
with the matching fault (a wrong arctangent constant, a sign, the
equalizer's first index, the estimator's first index, ``FREQUENCY_READY``
less one, the frequency step left out, word 64 for word 63). The top-level
cases of the final revision are the ``cfo_`` cases in ``tests/cases``, whose
README lists them.
