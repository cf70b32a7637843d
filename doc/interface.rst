Golconda-DEMOD interface
========================

The demodulator has four interfaces: the sample input on the west edge, the
decision output on the east edge, and the AHB-Lite slave with its interrupt on
the south edge, plus the test pins. The sample and decision ports run on the
core clock ``clk`` (12.0 ns). The AHB-Lite slave and ``irq`` run on the fabric
clock ``hclk`` (20.0 ns), which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 83.33 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample word is offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - the block takes the word in this cycle when ``smp_valid`` is high
   * - ``smp_sop``
     - in
     - 1
     - ``clk``
     - the word is the first word of a packet
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - two T/2 samples, see below
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - a decision byte is offered
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - the decoder takes the byte in this cycle when ``dec_valid`` is high
   * - ``dec_data``
     - out
     - 8
     - ``clk``
     - four 2-bit symbol decisions
   * - ``dec_sop``
     - out
     - 1
     - ``clk``
     - first byte of a packet
   * - ``dec_eop``
     - out
     - 1
     - ``clk``
     - last byte of a packet
   * - ``dec_err``
     - out
     - 1
     - ``clk``
     - the packet was cut; only on a closing byte with ``dec_eop``
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - in/out
     -
     - ``hclk``
     - AHB-Lite slave, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in;
       ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs, low until the flow stitches the chains

Both valid/ready ports follow the usual rule. A transfer happens in a cycle in
which valid and ready are both high. Once the sender raises valid it keeps
valid and the data unchanged until the transfer. The block's ready outputs
may change in any cycle.

Sample word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[7:0]``
     - I of the earlier sample
   * - ``[15:8]``
     - Q of the earlier sample
   * - ``[23:16]``
     - I of the later sample
   * - ``[31:24]``
     - Q of the later sample

All four are two's complement. Word ``m`` of a packet holds samples ``2m`` and
``2m+1`` of that packet, counted from 0.

Packets
-------

A packet is 3,168 words, one word per symbol: 64 preamble symbols (words 0 to
63), 32 sync-marker symbols (words 64 to 95) and 3,072 data symbols (words 96
to 3,167). The first word carries ``smp_sop``. The block returns 768 bytes for
each packet, four data symbols to a byte, the first byte with ``dec_sop`` and
the last with ``dec_eop``. Byte ``b`` holds data symbols ``4b`` to ``4b+3``,
symbol ``4b+j`` in bits ``[2j+1:2j]``. A symbol decision ``u`` is 0 to 3 and
stands for the CPM symbol ``alpha = 2u - 3``.

Packets may follow each other with no gap. The block sustains one word every
8 cycles, so ``smp_ready`` stays high at that rate as long as the decoder
takes the bytes. When the decoder stalls, the block's buffer fills and
``smp_ready`` falls. No word is lost by back-pressure.

Framing outcomes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - word with ``smp_sop`` while no packet is open
     - a packet starts
   * - word without ``smp_sop`` while no packet is open
     - discarded, ``DISCARD_COUNT`` counts it
   * - words after the 3,168th of a packet, without ``smp_sop``
     - discarded and counted
   * - word with ``smp_sop`` while a packet is open (fewer than 3,168 words
       received)
     - the open packet is cut, then the new packet starts with this word
   * - ``ENABLE`` cleared while a packet is open
     - the open packet is cut
   * - word accepted while the demodulator is not running (``STATUS.RUN`` low)
     - discarded and counted

A cut takes effect at the decision output once the cut packet has left the
datapath, 15 slots of 8 cycles after its last word slot. Until then its
decisions come out as usual, and a byte of it can still be offered for the
first time in the cycle in which the cut takes effect. That is at most 130
cycles after the cutting word is taken, or 131 cycles after the core takes the
write that clears ``ENABLE``, while the traceback has room. After a stall of
the decision port that filled the traceback, it is at most 380 cycles after the
last cycle in which the port held a byte back (``dec_valid`` high and
``dec_ready`` low), provided that the port takes every byte from then on. The
specification derives both bounds. If by then any byte of the packet has been
offered (``dec_valid`` high with that byte), the byte on the port stays there
until it is taken, the bytes behind it are dropped, and one closing byte
follows with ``dec_data`` = 0, ``dec_eop`` = 1 and ``dec_err`` = 1. If none
has, nothing of it appears on the port. ``CUT_COUNT`` counts every cut. Packets
that were received in full before the cut are decoded and returned as usual.

While ``rst_n`` is low, ``dec_data``, ``dec_sop``, ``dec_eop`` and ``dec_err``
are 0. ``dec_err`` is high only while a closing byte is offered.

The matched filter and equalizer of the last data symbols need samples beyond
the 3,168th word. These tail words are the words that follow the packet in the
buffer, which are the next packet's first words when that packet has arrived.
A tail word that has not arrived when the equalizer reads it is taken as zero.
In practice a packet followed within 2,000 cycles by the next one uses the next
packet's words, and a packet followed by a gap of more than 20,000 cycles uses
zeros.

The tail words carry the end of the signal of the last data symbols. When they
are zero, or do not continue the packet's signal (the first words of a packet
from another transmission, for example), the data symbols whose signal reaches
past word 3,167 are decided without that part of it and can be wrong. On a
channel whose paths lie at delays of up to d T/2 samples (delay 0 putting the
start of symbol i at sample 2i), these are the last 3 + floor(d/2) data
symbols, at most the last 9 (in the last three bytes) at delay 12. The
specification derives the figure.

AHB-Lite slave
--------------

The slave accepts 32-bit word accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]``
= 0). A transfer is taken in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY response. Every register and memory access crosses into the
core clock, so its data phase has wait states (``ahb_hreadyout`` low) until the
core has answered. An ERROR response takes the usual two cycles, the first with
``ahb_hreadyout`` low. A transfer with another size or an unaligned address, or
to an address not in the map, gets ERROR and changes nothing.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``IDLE``, bit 1 ``RUN``, bit 2 ``EST_BUSY``
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``PKT_DONE``, bit 1 ``PKT_CUT``, bit 2 ``DISCARD``
   * - 0x00C
     - ``IRQ_MASK``
     - RW
     - 0
     - bits 2:0, one for each ``IRQ_STATUS`` bit
   * - 0x010
     - ``PKT_COUNT``
     - RO
     - 0
     - packets whose last byte was taken, wraps at 2^32
   * - 0x014
     - ``CUT_COUNT``
     - RO
     - 0
     - packets cut, wraps at 2^32
   * - 0x018
     - ``DISCARD_COUNT``
     - RO
     - 0
     - words discarded, wraps at 2^32
   * - 0x01C
     - ``NOISE``
     - RO
     - 0
     - noise variance of the last estimate, format in the specification
   * - 0x020
     - ``EST_CYCLES``
     - RO
     - 0
     - cycles of the last estimate, from the last preamble word to taps ready
   * - 0x024
     - ``ID``
     - RO
     - 0x444D0001
     - block identifier, 0x444D0002 in the final revision
   * - 0x028
     - ``CFO_CTRL``
     - RW
     - 0
     - final revision only: bit 0 ``CORRECT``
   * - 0x02C
     - ``FREQUENCY``
     - RO
     - 0
     - final revision only: frequency of the last estimate
   * - 0x400 to 0x7FC
     - table window
     - RW
     - none
     - the 256 words of the table memory, word ``(addr - 0x400) / 4``
   * - 0x800 to 0xFFC
     - Gram window
     - RW
     - none
     - the 512 words of the Gram memory, word ``(addr - 0x800) / 4``

Bits that the map does not name read as zero and ignore writes. Writes to
read-only registers are ignored with an OKAY response. The counters
and ``IRQ_STATUS`` are cleared by a core reset.

``STATUS.IDLE`` is high when no packet is held anywhere in the block: the
buffer holds no packet word, the estimator is idle, the datapath and the
traceback have finished, and the decision FIFO is empty. ``STATUS.RUN`` is high
when ``ENABLE`` is set and the table cache has been loaded. Setting ``ENABLE``
while ``IDLE`` is high starts the cache load, which takes fewer than 512
cycles. Setting it while ``IDLE`` is low keeps the cache, so the packets still
held are decoded as usual, and ``RUN`` rises a few ``clk`` cycles after the
core takes the write. The tables cannot have changed in that case, because the table
window is closed until ``IDLE`` is high. ``ENABLE`` takes effect on its own,
with no other register needed.

A table or Gram window access while ``ENABLE`` is set or ``IDLE`` is low gets an
ERROR response and changes nothing. Firmware clears ``ENABLE``, waits for
``IDLE``, loads the tables, and sets ``ENABLE`` again.

``IDLE`` does not cover the table cache load, so a table window access can
arrive while a load that an earlier ``ENABLE`` started still reads the table
memory. Such an access waits until the load has read its last word and is then
served, so a write lands in the memory and a read returns the addressed word.
The cache keeps the words of the load, and the response comes at most about
100 ``clk`` cycles later, plus the crossing to ``hclk``.

``IRQ_STATUS.PKT_DONE`` is set when the last byte of a packet (``dec_eop``
without ``dec_err``) is taken, ``PKT_CUT`` when a packet is cut, and
``DISCARD`` when a word is discarded. Writing a one clears a bit. When an event
and a clearing write meet in one cycle, the event wins and the bit stays set.
``irq`` is high while ``IRQ_STATUS & IRQ_MASK`` is not zero, a few ``hclk``
cycles after the status changes.

Frequency correction
~~~~~~~~~~~~~~~~~~~~

In the final revision ``CFO_CTRL.CORRECT`` turns on the carrier-frequency
estimate and the derotation of each packet's samples, and the unmapped
addresses are 0x030 to 0x3FC. In the base, 0x028 and 0x02C are unmapped and get ERROR.

.. list-table:: ``FREQUENCY``
   :header-rows: 1

   * - bits
     - content
   * - ``[15:0]``
     - the frequency F that the last estimate applied, two's complement,
       2^-22 cycles per sample a unit (about 5 Hz). The offset at the
       input is F 2^-22 cycles per sample, positive when the signal turns
       counterclockwise
   * - ``[31:16]``
     - copies of bit 15

A packet takes ``CORRECT`` as it is when its estimate starts, two cycles
after the cycle in which its word 63 is taken. ``regs`` writes ``CFO_CTRL``
in the cycle in which it takes the request, but the AHB response comes only
after the acknowledge has crossed back, 60 to 100 ns later. A write can
therefore reach a packet whose word 63 was taken before the response. At the
bus the rule has a window, with Tc and Th the ``clk`` and ``hclk`` periods:

.. list-table::
   :header-rows: 1

   * - response of the ``CFO_CTRL`` write (``ahb_hreadyout`` rising)
     - the written ``CORRECT`` applies from
   * - before word 63 of a packet is offered
     - that packet
   * - more than 2 Tc + 5 Th (124 ns at the functional clocks) after word
       63 is taken
     - the next packet
   * - in between
     - that packet or the next, either can happen

The bound is the latest write that still reaches the estimate, taken in the
cycle after word 63, plus the longest crossing of its acknowledge, which is
five ``hclk`` cycles with a synchronizer miss. For example, a write whose
address phase is taken 48 to 60 ns before word 63 is offered is taken by
``regs`` close to the packet's ``est_start``, and its response comes 44 to
120 ns after word 63 is taken, so either outcome is correct. Clearing
``CORRECT`` never changes a packet whose estimate is already running, and a
packet decoded without the correction has the frequency zero.

``FREQUENCY`` loads together with ``NOISE`` and ``EST_CYCLES`` when an
estimate ends, with zero for a packet without the correction, and is
cleared by a core reset like them. A cut that aborts an estimate, in the
frequency step or later, leaves all three as they were and leaves nothing
for the next packet, whose estimate starts from its own unrotated preamble.
A packet that has reached the equalizer keeps its frequency to its end,
including its tail words.

Within the offset range of the specification the error rate stays close to
the one without an offset. Past it the frequency wraps around, and the packet
comes out whole but with random decisions and a ``NOISE`` value far above
the usual one (the specification gives the figures). With ``CORRECT``
clear the final revision returns exactly the base's decisions and
``NOISE``.

Resets
------

Each reset asserts asynchronously and is released inside the block by a
synchronizer of its own clock.

While ``rst_n`` is low, ``smp_ready`` and ``dec_valid`` are low, the core logic
holds its reset state, and the fabric side ends a waiting access with ERROR and
answers every new access with ERROR. The AHB slave keeps running. After
``rst_n`` rises, accesses that need the core still get ERROR until the core's
release has crossed into the fabric clock, 52 to 116 ns later with the
nominal clocks. A write that gets ERROR in such a race may or may not have
been done.

While ``hresetn`` is low, ``irq`` is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY. An access that the core has already taken is completed
whole and its answer is dropped. One that the core has not taken never
happens. The core datapath keeps running.

The AHB slave leaves reset at the second ``hclk`` edge after ``hresetn``
rises, or at the third on a synchronizer miss. A transfer offered before that
is not taken: it gets a zero-wait OKAY and changes nothing. A transfer in the
first two cycles after ``hresetn`` rises is therefore never taken and one in
the third cycle may not be, so the master must start its first transfer no
earlier than the fourth cycle.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - functional mode
     - scan shift (both clocks at 40 ns)
   * - ``rst_n``
     - 4 ``hclk`` cycles (80 ns)
     - 160 ns
   * - ``hresetn``
     - 4 ``clk`` cycles (48 ns)
     - 160 ns

The specification derives these lengths.

Test mode
---------

In functional mode ``test_mode`` and ``scan_en`` are low. In scan shift both
are high, both clocks run at 40 ns, the internal resets are held off and every
clock gate is open. The chains are stitched by the flow. While ``test_mode`` is high,
``rst_n`` and ``hresetn`` have no effect inside the block.
