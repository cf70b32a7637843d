Golconda-DEMOD specification
============================

Golconda-DEMOD is the demodulator of a single-channel ARTM CPM telemetry
receiver. It takes timed T/2 samples, one 32-bit word per symbol, estimates the
channel of each packet from its preamble, equalizes the packet with MMSE taps,
and decides the symbols with a 16-state reduced trellis that tracks the
carrier phase per survivor. It returns two bits per symbol, packed into bytes.
The block runs on the 83.33 MHz sample clock ``clk`` (12.0 ns) and sustains one
symbol every 8 cycles with packets back to back. Firmware loads the tables and
reads status over an AHB-Lite slave on the 50 MHz fabric clock ``hclk``.

The ports, registers and the behaviour seen at them are in the interface
document. This document describes how the block works inside.

Signal
------

The transmitted signal is quaternary CPM with a raised-cosine frequency pulse
three symbols long (3RC) and two modulation indices, h = 4/16 on even symbols
and h = 5/16 on odd symbols, counted from the first preamble symbol of the
packet (symbol 0). A symbol ``u`` (0 to 3) stands for ``alpha = 2u - 3``. The
phase is

    phi(t) = 2 pi sum_i h_i alpha_i q(t - iT)

where q is the 3RC phase pulse, rising from 0 to 1/2 over three symbols. The
receiver sees T/2 samples ``x[n]``, n = 0 to 6,335 within a packet, sample
``2i`` at the start of symbol i. The transmitted reference ``s[n]`` is the
noise-free baseband signal of the known preamble.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - memories
   * - sample input and packet buffer
     - ``pbuf``
     - registers the port, frames packets, writes a 1,024-word circular
       buffer, serves the estimator and the equalizer
     - ``u_bank0``, ``u_bank1`` (512x32)
   * - slot sequencer
     - ``seq``
     - starts the symbol slots, tracks packets through the datapath, handles
       cuts and the enable
     - none
   * - estimator
     - ``est``
     - LS channel estimate, noise variance, MMSE taps by Gauss-Seidel
     - ``u_gram`` (512x32)
   * - equalizer
     - ``eq``
     - T/2 FIR of ``EQ_TAPS`` complex taps, shadow and active taps
     - none
   * - matched filters
     - ``mf``
     - three principal PAM pulses, table cache
     - ``u_table`` (256x32)
   * - branch-metric precompute
     - ``bmp``
     - the 16 correlations C(u, c) of each symbol
     - none
   * - trellis
     - ``trl``
     - 16 phase states, per-survivor phase tracking, two ACS units
     - none
   * - traceback
     - ``trb``
     - traceback in blocks of 128 steps, in-order release of decisions
     - ``u_surv0``, ``u_surv1``, ``u_surv2`` (256x32)
   * - decision output
     - ``dout``
     - packs four symbols a byte, flags, 4-byte FIFO
     - none
   * - AHB slave, bridge and registers
     - ``ahb``, ``regs``
     - AHB-Lite slave on ``hclk``, one-access bridge into ``clk``, registers
     - none
   * - clocks and resets
     - ``crg``
     - reset synchronizers, test-mode reset control
     - none

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_bit`` and
``sync_reset``. Every memory uses port 0 alone, at most one access a cycle,
with port 1 tied off. Read data changes after the falling edge, so every read
is registered at the next rising edge inside the wrapper. Read data presented
in cycle c (address and select set up to the edge that ends c) is valid in
cycle c + 2 and held until the next read. A write enable is never high
without its select, which an assertion in each SRAM wrapper checks. The Gram
and table memories keep their words across a core reset, so their write
enables are built only from terms that the reset clears, and a reset in any
cycle can end an access but never start a write.

Symbol slots
------------

Everything after the buffer advances in slots of 8 cycles. ``seq`` drives
``slot_start`` high in the first cycle of a slot and ``slot_cycle[2:0]`` counts
0 to 7 through it. A slot starts only when the buffer holds the word that it
needs and the traceback has room in a free survivor block for the step. No
unit stalls inside a slot. The traceback holds back its own decisions, so the
decision FIFO never needs to stop a slot (``dout.room`` is always high). Every
unit delivers the result of a slot within a fixed number of slot starts, and
the whole datapath delivers a slot's step to the traceback within 15 slot
starts, which is the bound that ``seq`` uses to drain the datapath before it
passes a cut to the traceback.

For each packet the equalizer is fed the words ``64 - EQ_HEAD`` to
``3167 + EQ_TAIL``, one word a slot. The first ``EQ_HEAD`` words fill the
equalizer's delay line, and the last ``EQ_TAIL`` words are the tail that
finishes the last data symbols. The trellis steps over the 3,104 symbols 64 to
3,167 (sync marker and data). The constants are in ``demod_pkg`` and derived in
the equalizer section.

Streams between units
~~~~~~~~~~~~~~~~~~~~~

Each datapath unit passes its result for a slot to the next unit with a
one-cycle ``valid`` strobe and the flags ``first`` (first symbol of the packet)
and ``last`` (last symbol). The result stays in the producer's output
registers until its next strobe. A unit strobes at most once between two slot
starts, and never in a ``slot_start`` cycle. A unit begins the work of a slot
at ``slot_start`` with the last result that it captured.

.. list-table::
   :header-rows: 1

   * - stream
     - content per slot
     - format
   * - ``pbuf`` to ``eq``
     - one sample word, or zero for a tail word that has not arrived
     - as at the port
   * - ``eq`` to ``mf``
     - two equalized samples ``e[2j]``, ``e[2j+1]``
     - 10-bit I and Q, two's complement, input scale
   * - ``mf`` to ``bmp``
     - ``y_k`` for k = 0, 1, 2 of one symbol, and its index parity
     - 12-bit I and Q
   * - ``bmp`` to ``trl``
     - C(u, c) for u, c = 0 to 3, entry ``4u + c``
     - 12-bit I and Q
   * - ``trl`` to ``trb``
     - one survivor word; with ``last``, the best final state
     - 32 bits, bits ``[2s+1:2s]`` hold the symbol u of the branch into state s
   * - ``trb`` to ``dout``
     - one symbol decision a transfer, valid/ready, with ``first``, ``last``
       and a ``cut`` token
     - 2 bits

Equalizer and estimator
~~~~~~~~~~~~~~~~~~~~~~~

The equalizer computes

    e[n] = sum_{i=0}^{N-1} w_i x[n + A - i],   N = EQ_TAPS,  A = floor(N/2) + 7

and its MMSE target is ``s[n]``. The shadow taps are 16-bit I and Q with 1.0
= 4096. At the tap swap the active taps take ``shadow >>> 4`` (12 bits, 1.0 =
256). The estimator reads and writes the shadow taps through a port of the
equalizer: two read indices with their data, combinational, and one write a
cycle. ``seq`` swaps the taps with the ``slot_start`` at which the equalizer
begins work on the packet's first word (word 62).

Firmware ports
~~~~~~~~~~~~~~

``regs`` reaches the Gram and table memories through the ``fw_*`` port of
``est`` and ``mf``. ``fw_req`` is a one-cycle pulse, and the address, write
flag and data stay unchanged until the one-cycle ``fw_ack``, which carries
``fw_rdata`` for a read. The request is not repeated, so a unit that is busy
when it comes keeps it until it can serve it.

Memory images
-------------

Firmware loads the Gram and table memories while the demodulator is disabled
and idle.

.. list-table:: Gram memory
   :header-rows: 1

   * - words
     - content
   * - 0x000 to 0x0FF
     - inverse Gram matrix, word ``16i + j`` holds entry (i, j), 16-bit real in
       bits [15:0] and imaginary in bits [31:16]
   * - 0x100 and up
     - scale and estimator constants, in the estimator section
   * - 0x1C0 to 0x1FF
     - reference preamble ``s[n]``, word ``0x1C0 + m`` holds samples ``2m`` and
       ``2m+1`` in the sample-word format

.. list-table:: Table memory
   :header-rows: 1

   * - words
     - content
   * - 0x00 to 0x2F
     - matched-filter taps, word ``24p + 8k + t`` for index parity p, pulse k,
       tap t, 10-bit signed in bits [9:0]
   * - 0x40 to 0x97
     - pseudo-symbols of u = 0 and 1, word ``0x40 + 48p + 16k + 4u + c``,
       12-bit real in bits [11:0] and imaginary in bits [27:16], 1.0 = 1024.
       The words of u = 2 and 3 are never read, and beta(3-u, 3-c) is taken
       as the exact conjugate of beta(u, c)
   * - 0xC0
     - trellis start, bits [3:0] the phase state at symbol 64, bits [5:4] the
       correlative symbol (symbol 63)
   * - 0xC1
     - phase-loop gains, in the trellis section

The reference model builds both images from the modulation and the preamble.

Final revision
--------------

The final revision serves a high-dynamics flight profile, whose Doppler
shift is far beyond what the per-survivor phase tracking follows. It
estimates the carrier frequency of each packet from its preamble and turns
every sample back by that frequency as it leaves the buffer, so the
estimator and the equalizer see the packet as the base would see it without
an offset. Ports, pins, outline and keep-out are the base's. Two registers
take free addresses (``CFO_CTRL`` and ``FREQUENCY`` in the interface
document), and ``ID`` tells the revisions apart. The arithmetic and cycles
are in the section on the frequency estimate and derotator.

Frequency estimate
~~~~~~~~~~~~~~~~~~

The estimator opens its program with a frequency step on the unrotated
preamble. It correlates two windows of 48 samples, 64 samples apart (samples
16 to 63 and 80 to 127), with the stored reference at each of the 16 lags of
the LS estimate, and takes one arctangent of

    P = sum_l z2_l conj(z1_l)

With an offset of f cycles per sample the second window has turned by 2 pi
64 f against the first, and the angle of P is that turn. Summing over the
lags makes every path of the channel add with a positive weight, so the
estimate does not depend on where the main path lies in the LS window. An
estimate at a single lag would take only about 130 complex MACs, but it
fails whenever the main path is off that lag. With a single path at delay 6,
no offset and 16 dB, correlating at lag 8 gives 3.3e-3 and 3.6e-3 cycles
per sample and 1,692 symbol errors in two packets, where the base and the 16
lags give none (``python3 -m model.cfo``). The 16 lags cost 1,536 complex
MACs in 768 ops of the two lanes.

The angle is 16 bits with 2^16 to a turn. Because the windows are 2^6
samples apart, the same 16 bits are the frequency F with 2^22 to one cycle
per sample, one LSB being 2.4e-7 cycles per sample or 5.0 Hz at the 20.83
MHz sample rate.

Derotator
~~~~~~~~~

A read of sample n of a packet returns x[n] exp(-j 2 pi F n 2^-22), with F
the frequency of the packet that its reader works on. The phase F n is kept
modulo one turn in 22 bits, rounded to the nearest of 1,024 points of a
13-bit cosine and sine table, and the rotated sample is rounded half up and
saturated back to 8-bit I and Q. Table point 0 is exactly (1, 0), so a
frequency of zero passes every sample unchanged.

The estimator reads packet n+1 out of order and twice while the equalizer
reads packet n in order, so each reader has its own frequency register, and
the angle of a read is formed from its reader's register and the word index
in the grant cycle. The derotator itself is shared, one word a cycle.

.. list-table::
   :header-rows: 1

   * - register
     - reader
     - loaded
   * - estimator frequency
     - estimator
     - cleared at ``est_start``, so that the frequency step reads the words
       unrotated; loaded with F at the end of the step
   * - equalizer frequency
     - equalizer
     - from the estimator frequency at ``read_start``, the deciding cycle
       of the packet's first slot

The pair is double-buffered like the shadow and active taps and moves with
the same packet, but one slot earlier than the taps. The equalizer reads
word 62 in the first slot and the taps swap at the start of the next one,
so the word must already be rotated with its own packet's frequency. No
word of the previous packet is read after ``read_start``. The next
``est_start`` comes at least one cycle after ``read_start``, because
``frame_preamble`` needs a free estimator record, so the copy always takes
the right value. The tail words of a packet, which are the next packet's
first words, are rotated with the packet's own frequency at indexes 6,336 to
6,367.

The derotator adds one register stage to the read path. The estimator gets
``rd_data`` three cycles after the grant, the equalizer gets ``eq_valid`` in
slot cycle 4, and no estimator read is granted in the cycle of an equalizer
read.

Cycles
~~~~~~

With ``CORRECT`` set the frequency step adds 812 cycles: 768 ops for the
two windows, 16 product ops, 25 cycles from the last product op to the
first request of a rotated word (normalization, 16 arctangent steps and the
rounding), and the wait for that word. At 24 taps this takes ``EST_CYCLES``
from 4,342 to 5,154 with the buffer busy in two cycles of every eight, 846
cycles within the bound of 6,000, so the buffer sizes of the base hold
unchanged. At 12 taps the figure is 3,746.

Range and rate
~~~~~~~~~~~~~~

The angle of P is unambiguous within half a turn, so the estimate can tell
offsets within +-1/128 = +-7.81e-3 cycles per sample (+-163 kHz). Its error
takes part of that. Without noise it grows with the offset up to 7.4e-4 at
6e-3 on the echo channel of the study, and under noise its deviation is
2.4e-4 at 10 dB. An offset f is therefore estimated on the right side of the
wrap while f + 7.4e-4 + 3 x 2.4e-4 stays below 7.81e-3, that is up to
6.35e-3. The revision covers offsets within +-6.0e-3 cycles per sample
(+-125 kHz, +-0.012 cycles per symbol), at Es/N0 of 10 dB and above, on
channels like those of the study, whose main paths lie from delay 4 to 12.

The correction is constant over the packet, and the estimate is the
frequency at the middle of the windows (sample 71.5). If the frequency
drifts at r cycles per sample per sample, the trellis sees a residual of r
(n - 71.5), which grows to 6,264 r at the last data sample. The trellis
follows it with a constant phase lag of 8 pi r / K_i rad, where K_i = 1.0e-3
rad per symbol per rad is its integral gain with the default loop gains. Its
unit test shows error-free tracking of 1.5e-3 cycles per sample, so the
revision covers a rate of 1.5e-3 / 6,264 = 2.4e-7 cycles per sample per
sample (104 MHz/s), at which the lag is 0.006 rad and the quadratic phase
left over the LS rows 0.002 rad. Each packet is estimated anew, so the rate
limit applies within a packet only.

.. list-table::
   :header-rows: 1

   * - offset at sample 71.5
     - outcome
   * - within +-6.0e-3, with a drift within 2.4e-7 cycles per sample per
       sample
     - the packet is decoded with an error rate within a factor of 2.5 of
       the base's without an offset (study in the unit section)
   * - from 6.0e-3 to 7.8e-3 in size
     - decoded as above, or as below when the error takes the estimate
       across the wrap, depending on channel and noise
   * - beyond 7.8e-3 in size
     - the angle wraps and F comes out about 1/64 cycles per sample from
       the offset. The packet is still decoded and closed normally (768
       bytes, ``dec_eop`` without ``dec_err``, counted in ``PKT_COUNT``),
       but its decisions are random. ``FREQUENCY`` shows the wrapped value
       and ``NOISE`` reads about 23 times its value within the range
       (16,675 at +9e-3 against 732 at +6e-3, on a single path at 16 dB,
       ``python3 -m model.cfo``)

The block does not flag a wrapped packet itself. Firmware can compare
``NOISE`` with a threshold.

With ``CORRECT`` clear, its reset value, every packet has the frequency
zero, the estimator runs the base's program, and every sample passes
unchanged. The decisions, ``NOISE`` and the counters are then exactly the
base's, and ``EST_CYCLES`` is one more than the base's, from the derotator's
stage. Every run of the base's testbench passes unchanged on the final
revision in that state, apart from two readings: ``ID`` reads 0x444D0002,
and the addresses 0x028 and 0x02C are registers instead of unmapped. With
``CORRECT`` set and no offset, noise still gives a frequency of typically
1e-4 to 2e-4, so the decisions are no longer the base's bit for bit. A
packet whose F comes out exactly zero has the base's decisions and
``NOISE``.

Area
~~~~

No synthesis of the final revision has been run, so every figure below is
an estimate. The derotator and the phase unit come from a trial synthesis of
their arithmetic alone, written as plain RTL and taken through the steps of
``flow/synth.tcl`` (Booth multipliers, Han-Carlson adders, flop mapping and
ABC on sky130_fd_sc_hd at ss 1.60 V 100 C). It ran outside the project flow,
without control logic and with no timing report. The other two parts are
estimated from comparable parts of the base.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - source
   * - derotator: eight 8 x 13 products, rounding, saturation, output
       register
     - 3,974
     - trial synthesis
   * - phase unit: a 16 x 13 product (low 22 bits), the adder for the
       second sample, four quarter-table lookups of 257 entries (C and S
       for each of the two samples), C and S registers
     - 2,202
     - trial synthesis
   * - frequency registers, reader select, ``CFO_CTRL`` and ``FREQUENCY``
     - 500
     - comparable parts
   * - estimator: window and product ops, operand shift, normalization,
       arctangent, program
     - 1,500
     - comparable parts
   * - total
     - 8,176
     -

That is 7.3% of the base's 112,172 synthesized cells, within the 8% of the
statement of work. The limit of 48% applies to the final layout, so we count
from the routed base. Run base-7's routed database fills the frozen outline
to 44.2%: 1,552,215 um2 of standard cells, from the record of its routing,
over the 3,510,984 um2 of the frozen core less the macros and the keep-out.
That is 13.84 um2 per synthesized cell, so one point of utilization is 2,537
cells. The estimate then gives 47.4%, and 8% more logic would give 47.7%.

The room left under 48% is 0.57 point, about 1,440 cells, and the final
revision's timing and hold repair must fit in it. For scale, base-7 grew by
0.6 point from the clock tree (43.6%) to the routed database, and its final
layout still misses setup by 4.50 ns. The logic sits on the buffer's read
side, in the room that the floorplan leaves west of the equalizer.

.. include:: units/signal.rst
.. include:: units/pbuf.rst
.. include:: units/est.rst
.. include:: units/cfo.rst
.. include:: units/eq.rst
.. include:: units/mf.rst
.. include:: units/trl.rst
.. include:: units/trb.rst
.. include:: units/dout.rst
.. include:: units/bus.rst
.. include:: units/physical.rst
.. include:: units/verification.rst
