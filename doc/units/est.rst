Estimator
---------

The estimator ``est`` computes the equalizer taps of each packet from its
preamble. It forms the least-squares estimate of a 16-tap T/2 channel, the
noise variance from the fit residual, the autocorrelation of the estimate and
the MMSE taps, which it solves by Gauss-Seidel in a fixed 8 sweeps. A
sequencer issues at most one op a cycle into a pipeline of two complex MAC
lanes with four real 16 x 16 multipliers each. The products and the sums stay
in carry-save form until two pipeline stages resolve the carries, so no stage
holds a multiplier and a wide adder together. The correlation, the estimate
and the autocorrelation are held in two small register files, and the taps
iterate in the equalizer's shadow taps through the tap port. The Gram memory
``u_gram`` (a ``sram_512x32``) is inside the unit and holds the inverse Gram
matrix, two constants and the reference preamble.

Equations
~~~~~~~~~

The received preamble x[n], n = 0 to 127, comes from packet words 0 to 63 and
the reference s[n] from Gram words 0x1C0 to 0x1FF. The channel model is
x[n] = sum_l h_l s[n-l], l = 0 to 15, over the 113 rows n = 15 to 127, so the
estimate is h = G^-1 c with the correlation c_l = sum_n conj(s[n-l]) x[n] and
the Gram matrix G of the 113 x 16 matrix S (entry (n, l) = s[n-l]). The
residual energy is E = sum_n \|x[n] - sum_l h_l s[n-l]\|^2, and the noise
ratio is delta = E / (97 P), with P the mean power of the 128 reference
samples and 97 = 113 - 16 the degrees of freedom of the residual.

For the equalizer e[n] = sum_i w_i x[n + A - i] with N = ``EQ_TAPS`` and
A = N/2 + 7, the MMSE conditions against the target s[n] are

    sum_i r(k - i) w_i = p_k,   k = 0 .. N-1

We treat s as white with power P, so after division by P the entries are
r(d) = rho(d) + delta [d = 0] with rho(d) = sum_l h_l conj(h_(l-d)), r(-d) =
conj(r(d)), and p_k = conj(h_(A-k)), zero outside l = 0 to 15. The matrix is
Hermitian Toeplitz and r(d) = 0 for \|d\| > 15. Dividing every row by the
diagonal D = rho(0) + delta gives ratios a(d) = rho(d) / D and targets
q_k = p_k / D, and one sweep updates k = 0 to N-1 in order:

    w_k = q_k - sum_(i != k, \|k - i\| < 16) a(k - i) w_i

with a(-d) = conj(a(d)). The initial vector is zero, so the first sweep
treats every tap above k as zero. The taps of an update are read oldest
first, i = k+1 upward, then from the low end of the band up to k-1, so the
tap written last is read last. This hides the write latency (see the
pipeline below).

Memory image
~~~~~~~~~~~~

``gram_image(reference_words, eq_taps)`` in ``model/est.py`` builds the image.
It inverts G in floating point and stores each entry with the common scale
2^E, the largest E at which every real and imaginary part rounds into 16 bits.
The image does not depend on ``EQ_TAPS``.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0x000 to 0x0FF
     - entry (i, j) of G^-1 times 2^E in word 16 i + j, real part in [15:0],
       imaginary part in [31:16]
   * - 0x100
     - bits [4:0]: output shift of the LS step, E - 20, 0 to 31
   * - 0x101
     - bits [23:0]: noise divisor round(97 P), unsigned, nonzero
   * - 0x102 to 0x1BF
     - zero, not read
   * - 0x1C0 to 0x1FF
     - reference preamble, sample-word format

With the stored CPM reference (peak 96), E = 29, the shift is 9 and the
divisor is 880,546.

Arithmetic
~~~~~~~~~~

Every sum is exact, and a value is rounded only where the table says so.
"Round" means (v + 2^(s-1)) >> s with an arithmetic shift, that is half up,
and v itself at s = 0, and "saturate" clamps to 16-bit two's complement. The
study below sets these widths.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - correlation c_l
     - exact, 24-bit I and Q (at most 113 x 32,768 in magnitude)
   * - LS operand
     - floor(c_l / 128), 16 bits without saturation (truncated to keep the
       register-file read path short)
   * - estimate h_l
     - saturate(round(sum_j G^-1 entry x operand, E - 20)), 1.0 = 2^13
   * - residual r[n]
     - saturate(round(x[n] 2^13 - sum_l h_l s[n-l], 9)), 1.0 = 16 input LSB
   * - energy E
     - exact sum of r^2 over 113 rows, 1.0 = 256 LSB^2, 40 bits
   * - noise ratio delta (``NOISE``)
     - floor(E 2^8 / divisor), 1.0 = 2^16, 32 bits, all ones on overflow
   * - diagonal sum
     - min(delta, 2^28 - 1) 2^10 + sum_l \|h_l\|^2, 1.0 = 2^26
   * - exponent e
     - max(0, msb(diagonal sum) - 14)
   * - D
     - saturate(round(diagonal sum, e)), normally 2^14 to 2^15
   * - rho(d), d = 1 .. 15
     - saturate(round(sum_l h_l conj(h_(l-d)), e)), the scale of D
   * - reciprocal R
     - floor(2^29 / D) in 15 bits, 32,767 on overflow (also for D = 0)
   * - ratio a(d)
     - saturate(round(rho(d) R, 14)), 1.0 = 2^15
   * - scaled estimate
     - saturate(round(h_l R, e + 4)), 1.0 = 2^12, q_k its conjugate at l = A - k
   * - sweep sum
     - q_k 2^15 - sum a(k - i) w_i, exact, 40 bits
   * - tap w_k (shadow tap)
     - saturate(round(sweep sum, 15)), 1.0 = 4096

``NOISE`` is therefore the noise variance per complex sample over the
reference power, in units of 2^-16. For example, a packet at 20 dB Es/N0 with
the channel model's amplitude of 48 reads about 340.

Program
~~~~~~~

Cycle 0 is the cycle with ``start``. The counts below hold with the buffer
busy in cycles 0 and 4 of every 8, counted from ``start``. Other phases of
that pattern change the total by at most two cycles, and later grants add
their delay to the correlation or residual step.

.. list-table::
   :header-rows: 1

   * - step
     - ops
     - cycles at N = 12, 16, 24
     - lanes
   * - constants (words 0x100, 0x101) and first buffer word
     - 2
     - 4
     - none
   * - correlation, word 7 to 63, l = 0 to 15
     - 912
     - 912
     - both, one Gram word an op, c_l updated in place
   * - LS estimate, G^-1 c
     - 256
     - 256
     - lane 0, one Gram word an op
   * - residual and its energy
     - 912 + 57
     - 973
     - both, samples 2m and 2m+1 of word m
   * - noise division
     - 1
     - 36
     - divider, 32 steps
   * - autocorrelation and D
     - 136 + 1
     - 137
     - lane 0, two register-file reads an op
   * - scaled estimate and ratios
     - 16 + 15
     - 31
     - lane 0
   * - Gauss-Seidel, 8 sweeps
     - 576, 1,024, 1,984
     - 576, 1,024, 1,984
     - both, two taps an op
   * - pipeline drain to ``done``
     -
     - 9
     -
   * - total (``EST_CYCLES``)
     -
     - 2,933, 3,381, 4,341
     -

The bound is 6,000 cycles, checked by an assertion in the RTL. In the
correlation and residual steps, one Gram word holds two reference samples.
The op for lag l reads word m - ceil(l/2), and for an odd l lane 1 takes
the low sample of the previous word from a holding register, so both lanes
get s[2m - l] and s[2m + 1 - l] from one read. The first row (n = 14 in
word 7) is masked in lane 0.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - I
     - t
     - op issued, Gram address
   * - W
     - t + 1
     - Gram read, one-hot op kind and register-file read indexes for stage O
   * - O
     - t + 2
     - operand select, tap port and register-file reads, Booth digits of the
       multipliers with the sign of each product, into registers
   * - M
     - t + 3
     - Booth rows of the four products a lane, reduced to three words a
       component; the start value of a sum (correlation entry, target,
       preload, residual sample)
   * - A
     - t + 4
     - the lane words and the accumulator's sum and carry words reduced to a
       new sum and carry
   * - L
     - t + 5
     - carry of the low 20 bits (16 bits for lane 1's residual accumulator)
   * - H
     - t + 6
     - high bits, the resolved sum; output shift of the op (for the diagonal,
       from the msb of the previous sum)
   * - P
     - t + 7
     - shift and saturation decision, shadow tap and residual saturation,
       correlation entry write
   * - R
     - t + 8
     - rounding increment, result register
   * - B
     - t + 9
     - write to a register file, start of the reciprocal division

The sweep and the residual sums start with half an output LSB (2^14 and
2^8), so their rounding is a truncation and the tap and the residual are
ready at stage P. For example, a sweep sum of 3 x 2^14 holds 2^16 at stage
H and gives the tap 2, as round(3 x 2^14, 15) does. The negated target of a
sweep enters as its one's complement with the one in the carry word.

A tap written by the op issued at t is on the tap port (``tap_wr_en``) at
t + 8 and in the shadow taps from t + 9. An op issued at t + 6 reads it at
stage O in cycle t + 8, so the estimator forwards the tap from its write port
in that one cycle. Each update has at least 6 ops (11 terms at N = 12) and
reads the previous tap in its last op, so no sweep ever waits. At N = 12 this
leaves no spare cycle. Assertions check that no sweep op reads a tap or a
ratio with a write in flight and that the last energy op reads no residual
in flight. The noise division starts when the noise op reaches stage H,
where its resolved sum is the energy, and its quotient is taken at stage M
of the first autocorrelation op, which issues 36 cycles after the noise op.
The second division (R) runs beside the autocorrelation. Each gap of the
program is the shortest one, because one cycle less fires the matching
assertion in the unit bench.

Buffer reads
~~~~~~~~~~~~

The estimator reads words 7 to 63 twice, for the correlation and for the
residual. It keeps ``rd_req`` up while fewer than two words are held or in
flight, and takes ``rd_data`` two cycles after each grant into a two-word
FIFO. The first op of each word waits until its word is in the FIFO, so a late
grant only delays the program. Because ``rd_grant`` comes late in its cycle, it
only sets a pending flag, and the fetch counters advance in the next cycle. A
request in that cycle takes its word number from a register that already
holds the next one. With at least one grant in every few cycles
the FIFO stays ahead, because a word is used for 16 or 17 cycles.

Control
~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - ``start`` while idle
     - the program starts; ``busy`` is high from the next cycle
   * - ``start`` while busy
     - ignored, unless ``abort`` is high in the same cycle
   * - ``abort``
     - back to idle in the next cycle; ops in flight are dropped, no tap write
       follows, ``NOISE`` and ``EST_CYCLES`` keep their values
   * - ``abort`` and ``start`` together
     - the program starts again for the new packet
   * - end of the program
     - ``done`` for one cycle after the last tap write, ``busy`` falls in the
       next cycle, ``NOISE`` and ``EST_CYCLES`` load
   * - ``fw_req`` while idle
     - one Gram access, ``fw_ack`` two cycles later with ``fw_rdata`` for a
       read; ``fw_req`` can be a pulse or be held until ``fw_ack``

The Gram memory keeps its words across a core reset, which clears ``busy`` in
any cycle. Its write enable is ``fw_take & fw_write``, so the reset can end
an access but never start a write.

``EST_CYCLES`` counts from the ``start`` cycle to the ``done`` cycle and
saturates at 65,535. Every shadow tap is written 8 times, once a sweep.

Fixed-point study
~~~~~~~~~~~~~~~~~

``tests/unit/est/study.py`` compares the RTL arithmetic with the same
algorithm in floating point (``estimate_float``), and with the exact solution
of the same normal equations. Each figure is the mean of 4 packets of the
signal model with the channel model's amplitude, for the stored CPM reference
and for a stand-in white reference of random constant-envelope samples. Tap
error is \|w_fixed - w_float\| / \|w_float\| on the shadow taps. MSE is the mean
\|e[n] - s[n]\|^2 over about 2,900 data samples relative to the power of s, with the
fixed-point taps applied as the equalizer applies them (shadow >>> 4).

.. list-table::
   :header-rows: 1

   * - reference
     - N
     - channel
     - Es/N0 (dB)
     - tap error
     - MSE fixed (dB)
     - MSE float (dB)
     - MSE exact (dB)
   * - CPM
     - 12
     - direct
     - 20
     - 0.016
     - -16.99
     - -16.99
     - -16.99
   * - CPM
     - 12
     - three-ray
     - 30
     - 0.064
     - -23.56
     - -23.82
     - -23.90
   * - CPM
     - 16
     - direct
     - 10
     - 0.016
     - -8.15
     - -8.18
     - -8.25
   * - CPM
     - 16
     - direct
     - 30
     - 0.028
     - -25.67
     - -25.84
     - -25.84
   * - CPM
     - 16
     - echo
     - 20
     - 0.030
     - -8.31
     - -8.32
     - -8.32
   * - CPM
     - 24
     - direct
     - 30
     - 0.039
     - -25.88
     - -26.24
     - -26.24
   * - CPM
     - 24
     - echo
     - 20
     - 0.042
     - -10.62
     - -10.62
     - -10.74
   * - white
     - 12
     - three-ray
     - 30
     - 0.001
     - -24.23
     - -24.29
     - -24.27
   * - white
     - 16
     - direct
     - 20
     - 0.001
     - -16.33
     - -16.33
     - -16.33
   * - white
     - 24
     - echo
     - 30
     - 0.001
     - -12.62
     - -12.62
     - -12.71

The noise ratio matches the floating-point value within 2% in every case
of the full run (54 cases). The fixed-point loss is below 0.1 dB up to
20 dB and at most 0.36 dB at 30 dB. Most of that comes from the equalizer's
truncation to 12-bit taps, because the same runs with the 16-bit shadow taps
lose at most 0.15 dB. The CPM reference gives larger tap errors than the white one,
because its Gram matrix has a condition number of about 700 and amplifies
the rounding of c and h.

Limits
~~~~~~

The white-reference assumption costs MSE with the real CPM reference, whose
T/2 samples are strongly correlated. In floating point, taps from the
reference's own autocorrelation reach 1 to 2 dB lower MSE than the white
form on the three channels above at 10 and 20 dB. That form needs the
reference autocorrelation as image constants, a register file for N lags
of r(d) instead of 16, the full band in every update and about 450 more
cycles at 24 taps, so it is not built.

A synthesis of the unit alone at EQ_TAPS = 24, with the flow's recipe at the
slow corner, has 19,400 cells and 218,500 um2 of cell area, of which 6,000
cells are the two lanes and 3,540 are flops, 1,280 of them in the register
files. That is well above the 9,000 cells planned for the unit. A timing run
on that netlist at 12.0 ns with buffering by gain but no placement, wires or
scan puts every register-to-register path of the unit at or below 8.6 ns
arrival plus setup. The slowest are the divider's remainder step (8.6 ns)
and the lane products (7.5 ns), and no path inside ``est`` itself takes
more than 7.0 ns. These are not a timing result of the placed design.

Each carry resolution is its own module (``est_resolve``), because the flow
maps gates one module at a time, and inside ``est`` the slowest path of the
module set the required time of every adder, which then came out as a
ripple chain. For the same reason every select that drives more than about
a hundred cells comes straight from a register.

Verification
~~~~~~~~~~~~

``tests/unit/est/run.sh`` first checks one lane (``tb_lane.sv``) against the
four signed products on 200,000 operand sets, half of them full-scale
corners. It then builds ``tests/unit/est/tb_est.sv`` with Verilator at
N = 12, 16 and 24 and runs the vectors that ``gen_vectors.py`` writes from
the model. For every run the bench loads the Gram image through the firmware
port and reads part of it back, models the buffer's grants with the run's busy
pattern and the shadow taps, and compares the final taps, ``NOISE`` and
``EST_CYCLES`` with the model bit-exactly. It also counts 8 N tap writes and one
``done``.

.. list-table::
   :header-rows: 1

   * - run
     - reference
     - input
     - grants
   * - 0
     - CPM
     - direct channel, 20 dB
     - busy in cycles 0 and 4 of 8
   * - 1
     - white
     - three-ray channel, 10 dB
     - busy in cycles 1 and 5 of 8, and 60 bursts of 5 to 60 busy cycles
   * - 2
     - CPM
     - echo, 30 dB
     - abort in the correlation (cycle 400)
   * - 3
     - CPM
     - echo, 30 dB
     - busy in cycles 2 and 3 of 8
   * - 4
     - white
     - direct, 10 dB
     - abort one cycle after the last op of update 3 of sweep 1
   * - 5
     - white
     - random full-scale words
     - busy at random in 60% of cycles
   * - 6
     - white
     - direct, 10 dB
     - abort in the residual (cycle 1,700)
   * - 7
     - CPM
     - noise only
     - as run 1
   * - 8
     - CPM
     - zero (D = 0)
     - as run 0

After an abort the bench checks that ``busy`` falls, no tap write follows, no
``done`` comes and both registers keep their values. The next run then
checks that nothing of the aborted one is left over.
