Signal and tables
-----------------

The reference model (``model/``) contains a transmitter and channel that
write the test inputs, the PAM model of the signal from which the table
memory is built, a floating-point receiver of the block's own structure, and
the bit-exact chain that gives the expected outputs. This section describes
the signal side and the tables, and gives the measured performance.

Transmitter
~~~~~~~~~~~

``model/cpm.py`` modulates a burst of back-to-back packets with one
phase-continuous carrier. Each packet is the preamble, the sync marker and
3,072 data symbols, and the index parity restarts at every preamble symbol
0. A packet has an even number of symbols, so the parity also runs on across
packets. The carrier is unmodulated before the first preamble of a burst.
The samples are exact evaluations of the phase equation at ``t = nT/2``, and
the phase state is ``Theta_0 = 0`` at the first preamble symbol.

The channel applies up to 16 complex T/2 taps (normalized to unit energy), a
carrier phase, a frequency offset in cycles per sample and white Gaussian
noise, then rounds I and Q to integers and saturates them to -128..127.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - received amplitude
     - RMS 48 LSB on a unit-energy channel, about 8 dB below full scale
   * - noise
     - complex variance ``2 A^2 / (Es/N0)`` per T/2 sample, A = 48
   * - multipath channel of the workload and the study
     - taps 6, 8 and 11 of 0.25 at -0.7 rad, 1.0, and 0.4 at 2.1 rad,
       before normalization
   * - data bytes
     - symbol ``4b + j`` of the data in bits ``[2j+1:2j]`` of byte ``b``,
       as at the decision port

The 8 dB of headroom covers the echoes of the multipath channel (the sum of
its tap magnitudes is 1.49 after normalization) and about three standard
deviations of noise at 10 dB Es/N0.

Preamble and sync marker
~~~~~~~~~~~~~~~~~~~~~~~~

Both come from the PRBS9 sequence ``b[n+9] = b[n+4] xor b[n]`` started with
``b[0..8]`` = the bits of 0x05C (LSB first), two bits a symbol, ``u = 2 b[2m]
+ b[2m+1]``. Symbols 0 to 63 are the preamble and 64 to 95 the sync marker.
The seed was chosen over all 511 seeds for the smallest condition number of
the 16 x 16 Gram matrix of the LS estimate (rows n = 15 to 127). It reaches
713, and ``trace(G^-1)`` (the total estimate variance for unit noise) is
within 2% of the best seed and 2.5 times smaller than the median seed. A
condition number far below that is not possible, because quaternary 3RC
leaves the band edges of T/2 sampling nearly empty.

.. list-table:: Preamble, u of symbols 16r to 16r + 15
   :header-rows: 1

   * - r
     - symbols
   * - 0
     - 0 3 2 2 1 0 3 3 1 1 3 1 1 0 1 0
   * - 1
     - 2 0 1 2 1 3 0 0 2 3 3 1 2 3 0 3
   * - 2
     - 1 0 0 3 2 3 3 0 0 3 3 3 3 2 0 0
   * - 3
     - 3 3 1 3 3 0 1 1 3 0 3 0 2 0 0 2

.. list-table:: Sync marker, u of symbols 64 + 16r to 64 + 16r + 15
   :header-rows: 1

   * - r
     - symbols
   * - 0
     - 1 1 0 3 2 3 1 0 1 3 2 1 3 3 0 3
   * - 1
     - 1 2 0 2 2 2 1 0 1 3 0 1 2 3 1 1

The trellis decodes the sync marker like data and the decisions of symbols
64 to 95 stay inside the block.

Reference preamble
~~~~~~~~~~~~~~~~~~

The stored reference ``s[n]``, n = 0 to 127, is the noise-free preamble at a
peak amplitude of 96 LSB with ``Theta_0 = 0``, rounded to integers. Samples
0 to 3 still carry the rising pulses of the two symbols before the packet,
which the receiver cannot know, so there the reference is the mean over the
16 possible pairs of those symbols. At sample 0 that mean is almost zero
(-1 + 0j). From sample 4 on it is the exact waveform. The equalizer's target
is this reference, so the equalized samples carry the same scale of 96 LSB.

PAM model
~~~~~~~~~

``model/pam.py`` gives three real pulses of 8 T/2 taps for each index parity
and the pseudo-symbols ``beta_{p,k}(u, c)``, with the signal over symbol i
modelled as ``exp(j pi Theta_i / 16) sum_k beta_{p,k}(u_i, u_{i-1}) g_{p,k}[n
- 2i]``.

The Mengali-Morelli decomposition of quaternary CPM writes the signal as a
product of two binary CPM signals with indices h and 2h. Its three principal
components have the pseudo-symbols ``exp(j pi h alpha)``, ``exp(j pi h
gamma0)`` and ``exp(j 2 pi h gamma1)`` relative to ``Theta_i``, with ``alpha
= gamma0 + 2 gamma1``, and none of them depends on the previous symbol. With
alternating indices the component pulses no longer follow in closed form, so
we fit them. With these pseudo-symbols and the best real pulses (a linear
least-squares fit against the exact waveform) the model reaches only 19.3
dB.

The stored tables therefore come from a least-squares fit of real pulses and
unit-magnitude pseudo-symbols against the exact CPM waveform, 8,000 random
symbols. It starts from the Mengali-Morelli set, lets each pseudo-symbol
phase depend on the correlative symbol ``c = u_{i-1}``, and refines pulses
and phases together by Levenberg-Marquardt (100 iterations). The phases keep
the symmetry ``beta(3-u, 3-c) = conj(beta(u, c))``, which follows from the
conjugate signal for ``alpha -> -alpha``. A ridge term of 0.001 times the
pulse energy per sample keeps the pulses from growing into large shapes that
cancel each other. Without it the fit reaches 47.8 dB, but with pulses of
three times the signal energy, which would need more range in the matched
filters and gave no lower error rate in the floating-point receiver. The
result is three short pulses, staggered by about one sample, of similar
energy.

.. list-table:: Signal-to-approximation-error ratio (6,000 independent symbols)
   :header-rows: 1

   * - model
     - ratio
   * - Mengali-Morelli pseudo-symbols, fitted pulses
     - 19.3 dB
   * - fitted pseudo-symbols with ``c``, fitted pulses
     - 37.6 dB
   * - the same, stored (10-bit taps, 12-bit pseudo-symbols)
     - 37.6 dB

The pulse taps are stored with 1.0 = 896, which puts the largest tap at 482.
The pseudo-symbols are stored with 1.0 = 1024, and every stored magnitude is
within 0.07% of 1.

.. list-table:: Pulse taps g[p][k][t] as stored (1.0 = 896)
   :header-rows: 1

   * - p, k
     - t = 0 to 7
   * - 0, 0
     - 7 -18 -52 470 216 -120 -18 8
   * - 0, 1
     - -15 -88 381 280 -70 18 11 -3
   * - 0, 2
     - 0 194 426 155 26 -10 -2 0
   * - 1, 0
     - 5 -23 -59 482 200 -108 -14 7
   * - 1, 1
     - -13 -75 370 289 -67 12 7 -3
   * - 1, 2
     - 3 200 426 150 19 -8 -1 1

.. list-table:: Pseudo-symbol phase in degrees, rows p, k, u, columns c = 0 to 3
   :header-rows: 1

   * - p, k, u
     - c = 0
     - c = 1
     - c = 2
     - c = 3
   * - 0, 0, 0
     - -84.6
     - -83.7
     - -81.4
     - -80.7
   * - 0, 0, 1
     - -26.2
     - -27.2
     - -26.7
     - -28.5
   * - 0, 1, 0
     - -27.8
     - -28.2
     - -36.1
     - -46.0
   * - 0, 1, 1
     - -2.2
     - -5.3
     - -15.9
     - -22.7
   * - 0, 2, 0
     - 10.9
     - -22.0
     - -51.9
     - -78.9
   * - 0, 2, 1
     - 30.9
     - 0.5
     - -26.2
     - -53.7
   * - 1, 0, 0
     - -104.1
     - -103.4
     - -101.4
     - -99.2
   * - 1, 0, 1
     - -31.9
     - -33.4
     - -33.2
     - -34.7
   * - 1, 1, 0
     - -41.8
     - -40.2
     - -45.1
     - -53.7
   * - 1, 1, 1
     - -8.5
     - -9.7
     - -18.9
     - -24.6
   * - 1, 2, 0
     - -4.5
     - -33.4
     - -58.2
     - -79.8
   * - 1, 2, 1
     - 19.2
     - -6.5
     - -26.1
     - -47.9

Rows u = 2 and 3 follow from the symmetry, the phase of ``(p, k, 3-u)`` at
``3-c`` being the negative of that of ``(p, k, u)`` at ``c``. The exact
12-bit values are in ``model/pam.py``. ``python3 -c "from model import pam;
print(pam.quantize(*pam.fit()))"`` repeats the fit in about 30 seconds, and
the self-test ``MODEL_FULL=1 python3 -m tests.model fit`` checks that it
lands within one LSB of the stored values.

Table and Gram images
~~~~~~~~~~~~~~~~~~~~~

``model/tables.py`` builds the table image: the pulse taps at words ``24p +
8k + t``, the pseudo-symbols at ``0x40 + 48p + 16k + 4u + c``, the trellis
start at 0xC0 and the loop gains of the trellis at 0xC1. All other words are
zero. The preamble ends in phase state ``Theta_64 = 24``, so ``s_64`` = 12
and ``u_63`` = 2, and word 0xC0 is 0x2C. The reference words go to Gram words
0x1C0 to 0x1FF, and the estimator model builds the rest of the Gram image
from them.

Floating-point receiver
~~~~~~~~~~~~~~~~~~~~~~~

``model/receiver_float.py`` has the block's structure in floating point: the
LS estimate over rows 15 to 127 with the exact inverse Gram matrix, the noise
variance from the residual over 97 degrees of freedom, MMSE taps solved
exactly for white symbols of the reference power, the equalizer ``e[n] = sum
w_i x[n + A - i]``, the three matched filters, the correlations ``C(u, c)``
and the 16-state trellis with a correlative symbol, phase and frequency per
survivor. The phase error is normalized to radians by the reference
amplitude and the pulse energy, and the loop gains are 2^-6 (phase) and
2^-13 (frequency) per symbol. Decisions come from a full traceback from the
best final state.

The detector equations hold. A clean channel gives no symbol errors, on a
single path at delay 8 and on the multipath channel with a frequency offset
of 2e-5 cycles per sample, and moderate noise gives the error rates below.

A packet followed by silence has zero tail words, and the signal of its last
symbols reaches past word 3,167. Symbol i is sent on samples 2i to 2i + 6,
because its 3RC pulse lasts three symbols, and a path at delay d brings it in
on samples 2i + d to 2i + 6 + d. The equalizer takes a path at delay l on tap
A - l (p_k = conj(h_(A-k)) in the tap equations), so with the 12 taps built
it covers delays 2 to 13 and reads the tail wherever such a symbol lies (on a
path at delay 0 or 1 the chain gets about three decisions in four wrong). The
signal of data symbol i reaches past sample 6,335 when 2i + 6 + d >= 6,336
for the longest delay d, which holds for the last 3 + floor(d/2) data
symbols: 7 at delay 8 (the last two bytes) and 9 at delay 12 (the last three
bytes). With a zero tail, or one that does not continue the packet's signal,
these symbols are decided on part of their signal. Without noise the chain got
at most the last ceil(d/2) + 1 of them wrong, each in about three packets of
four, with zeros and with the first words of an unrelated packet as the tail
(36 packets on the multipath channel and at delays 2, 4, 8 and 12, and 12 at
each other delay up to 13). At delay 8 those are the last five. The bit-exact
chain makes the same decisions as the block, so the test cases still check
them exactly.

Bit-exact chain
~~~~~~~~~~~~~~~

``model/demod.py`` runs the unit models in the block's order. The framing
model splits a timed input stream into packets and tail words. Each packet
with its full preamble goes through the estimator, the equalizer (words 62
to 3,183), the matched filters, the correlations and the trellis, and the
traceback turns the survivor words into bytes.

A cut packet can only have run the steps whose words arrived before the cut.
Step t (symbol 64 + t) needs packet word 80 + t in the buffer, so a packet
cut after K words has at most K - 80 steps, and with S steps the traceback
can decode blocks 0 to ``S div 128 - 2``. The chain lists the bytes of those
blocks. The block releases a prefix of them, depending on its lag at the
time of the cut. For example, a packet cut after 1,300 words has 1,220 steps
and lists blocks 0 to 7, which is 248 bytes.

.. list-table::
   :header-rows: 1

   * - function
     - use
   * - ``cpm.burst(packets, taps, es_n0_db, phase, frequency, rng, rate=0)``
     - sample words of back-to-back packets through the channel, with one
       frequency or one for each packet, and a drift
   * - ``tables.reference_words()``, ``tables.table_image()``
     - Gram words 0x1C0 to 0x1FF, and the 256-word table image
   * - ``demod.images(eq_taps)``
     - the Gram and table images as firmware loads them
   * - ``demod.run(events, eq_taps, final=False)``
     - expected bytes, ``NOISE``, ``FREQUENCY`` and counters of a timed
       input stream, for the final revision with ``final``
   * - ``demod.decide(words, eq_taps, correct=None)``
     - the 3,072 data decisions of one packet with its tail, for the final
       revision when ``correct`` is given
   * - ``receiver_float.demodulate(words, eq_taps)``
     - the same decisions in floating point

Fixed-point study
~~~~~~~~~~~~~~~~~

``python3 -m model.demod`` compares the bit-exact chain with the
floating-point receiver at 16 taps. Every point has 8 packets (24,576 data
symbols), and each packet is followed by another, so no tail is zero. The
carrier phase is 1.0 rad, with a frequency offset of 1e-5 cycles a sample on
the multipath channel.

.. list-table:: Symbol error rate
   :header-rows: 1

   * - channel
     - Es/N0
     - floating point
     - bit-exact chain
   * - single path, delay 8
     - 8 dB
     - 2.13e-1
     - 2.34e-1
   * - single path, delay 8
     - 10 dB
     - 5.18e-2
     - 6.34e-2
   * - single path, delay 8
     - 12 dB
     - 6.06e-3
     - 5.94e-3
   * - single path, delay 8
     - 14 dB
     - 0
     - 0
   * - multipath
     - 10 dB
     - 1.28e-1
     - 1.53e-1
   * - multipath
     - 12 dB
     - 2.97e-2
     - 3.80e-2
   * - multipath
     - 14 dB
     - 5.21e-3
     - 5.90e-3
   * - multipath
     - 16 dB
     - 1.63e-4
     - 1.63e-4

The chain stays within about 0.3 dB of floating point from 12 dB up and
within 0.5 dB at 10 dB. Part of the gap is the estimator's 8 Gauss-Seidel
sweeps against the exact solve of the floating-point receiver. At 14 dB on
the multipath channel the chain's taps are within -15 dB of the exact MMSE
taps, and on a single path within -29 dB. The equalized samples and the
matched-filter outputs of the chain agree with floating point to better than
-30 dB at 12 dB Es/N0 on a single path, which a self-test checks. The
matched-filter outputs peak near 380 of their 2,047, so the filters keep two
bits of headroom.

The LS estimate itself costs more than the fixed point, because the
preamble estimates 16 taps from only 113 samples of a band-limited signal.
With the true channel and noise in place of the estimate, the floating-point
receiver makes 2.4e-2 errors at 10 dB on a single path instead of 5.2e-2,
and 3.5e-3 at 12 dB instead of 6.1e-3. The Gram image holds the exact
inverse. A ridge term in it, ``(G + 0.1 mean(eig G) I)^-1``, recovers part
of the loss in floating point with no change to the hardware, because
firmware loads the matrix.

.. list-table:: Floating-point symbol error rate with a ridge term in the inverse Gram matrix
   :header-rows: 1

   * - channel
     - Es/N0
     - exact inverse
     - ridge 0.1
     - true channel
   * - single path, delay 8
     - 10 dB
     - 5.18e-2
     - 4.15e-2
     - 2.42e-2
   * - single path, delay 8
     - 12 dB
     - 6.06e-3
     - 4.27e-3
     - 3.50e-3
   * - multipath
     - 12 dB
     - 2.97e-2
     - 2.50e-2
     -
   * - multipath
     - 14 dB
     - 5.21e-3
     - 2.69e-3
     -

Self-tests and cases
~~~~~~~~~~~~~~~~~~~~

``python3 -m tests.model`` runs the model self-tests in about 14 seconds. They
check the modulator against the phase equation, the preamble tables against
the PRBS, the table layout, the approximation ratio, error-free decisions on
clean single-path and multipath channels (floating point and bit-exact), the
error rate under noise, the cut rule, the frequency estimate and derotator of
the final revision, and the generated cases.

``scripts/make_cases.py`` writes the top-level cases to ``tests/cases`` in
about 20 seconds, 1.9 MB in all. Their file formats and the list of cases are
in the README there.
