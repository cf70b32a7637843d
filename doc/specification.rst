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
cycle c + 2 and held until the next read.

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

.. include:: units/signal.rst
.. include:: units/pbuf.rst
.. include:: units/est.rst
.. include:: units/eq.rst
.. include:: units/mf.rst
.. include:: units/trl.rst
.. include:: units/trb.rst
.. include:: units/dout.rst
.. include:: units/bus.rst
.. include:: units/physical.rst
.. include:: units/verification.rst
