Packet buffer and slot sequencer
--------------------------------

``pbuf`` takes the sample words, frames them into packets and keeps them in a
circular buffer of 1,024 words over ``u_bank0`` and ``u_bank1``. ``seq``
starts the symbol slots and tells ``pbuf`` which word the equalizer gets in
each one. Between them they follow up to three packets: the open packet whose
preamble is still arriving, the estimator's packet, and the equalizer's
packet. In steady state the estimator works on packet n+1 while the
equalizer runs packet n.

Sample input
~~~~~~~~~~~~

The port is registered. ``smp_ready`` comes from a flop, and an accepted word
goes into an input register, where it is framed in the next cycle and written
in that cycle or the one after. ``smp_ready`` is low during a core reset, in
the cycle after every accepted word, and while the buffer is full. The block
therefore takes at most one word every two cycles, four times the sustained
rate. This leaves the estimator at least every other cycle of a bank during a
burst.

The buffer is full when any packet record (below) is 1,023 or more words
behind the write position. At that point one word may still be in the input
register and one more may be accepted, and both fit.

Framing
~~~~~~~

Each word is classified once, in the cycle after it is accepted. The rules are
those of the framing outcomes in the interface document. A word is framed if
the demodulator is running and the word either carries ``smp_sop`` or falls
inside an open packet (fewer than 3,168 words). Every other word is discarded
and raises ``evt_discard``. An open packet is cut by a framed word with
``smp_sop`` or by ``run`` falling, and the cut raises ``evt_cut``
(``frame_cut``). Framed words are written at consecutive buffer positions,
so the words after a packet in the buffer are always the next framed words.

Buffer and bank access
~~~~~~~~~~~~~~~~~~~~~~

A position is 11 bits, the 10-bit buffer address and a lap bit, so that a full
buffer is told apart from an empty one. Address bit 9 selects the bank and
bits 8:0 address the word in it. Each bank takes one access a cycle, with the
priority below.

.. list-table::
   :header-rows: 1

   * - priority
     - access
     - when
   * - 1
     - equalizer read
     - in the ``slot_start`` cycle of a word slot
   * - 2
     - write of the framed word
     - in the cycle after acceptance, or one cycle later if the equalizer
       read takes the bank
   * - 3
     - estimator read
     - in any cycle with ``rd_req`` whose bank is free

``rd_grant`` is combinational in the cycle of the request. ``rd_valid`` and
``rd_data`` follow exactly two cycles after the grant, straight from the bank
wrapper through a 2-to-1 bank select. A request waits at most three cycles,
because writes are at least two cycles apart and the equalizer reads once a
slot. The bench measured three.

The equalizer word is read at slot cycle 0 and is in the bank wrapper's
output in cycle 2. It is loaded into ``eq_word`` at the end of cycle 2, and
``eq_valid`` is high in cycle 3 with ``eq_first`` (word 62) and ``eq_last``
(word 3,183). The word stays in ``eq_word`` until the next strobe, because
estimator reads change the wrapper output.

Packet records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - record
     - holds
     - from
     - until
   * - open packet
     - start position, word count
     - the framed ``smp_sop`` word
     - its last preamble word (word 63), or a cut
   * - estimator packet
     - start position
     - word 63 is framed (``frame_preamble``)
     - the packet's first equalizer slot (``read_start``), or a cut
   * - equalizer packet
     - read position, word index 62 to 3,183
     - ``read_start``
     - word 3,183 is read, or a cut

Each record also notes whether its packet is still the open one, so that a
cut is sent where it belongs: a cut of the equalizer's packet gives
``cut_read``, and a cut of the estimator's packet gives ``cut_est``.

Words are freed as soon as no record needs them. The oldest needed word is
the oldest of the open packet's start, the estimator packet's start and the
equalizer's read position, and each record's distance from the write position
is compared with the full level on its own. The estimator packet keeps its
words 0 to 61 until its first equalizer slot, which costs nothing in steady
state because the equalizer's packet is older.

Tail words
~~~~~~~~~~

The equalizer's words 3,168 to 3,183 of a packet sit at the buffer positions
that follow it. A tail word slot starts when its word has been written, or
when no framed word has arrived for 4,095 cycles, in which case the word is
taken as zero and so is the rest of that packet's tail. A packet that is
followed within 2,000 cycles by the next framed words uses them, and one
followed by more than 20,000 cycles of silence ends with zeros, as long as
the equalizer reaches the tail within about 16,000 cycles of the packet's
end. For example, a single packet followed by silence reads its tail about
4,100 cycles after its last word and then finishes.

Buffer size
~~~~~~~~~~~

A packet's first equalizer slot needs its taps. The estimator starts when
word 63 is framed and has 6,000 cycles (750 slots) to finish. At one word a
slot the buffer then holds the packet's 64 preamble words plus at most 750
more, so the equalizer starts at most 814 words behind the input. From then
on it reads one word a slot, as fast as the input arrives, so the lag does
not grow. With packets back to back, the next packet's estimate runs while
the equalizer finishes the last words and the tail of the one before, and
the same bound applies.

The remaining 210 words absorb decision-port stalls. While ``step_ready`` or
``room`` is low no slot starts, and each slot that is not started leaves one
more word in the buffer. A stall of up to 210 slots (1,680 cycles) is
therefore absorbed at the full input rate. A longer stall fills the buffer
and ``smp_ready`` falls. After it, the buffer stays nearly full for as long
as the input keeps its full rate, since the equalizer can only catch up when
the input pauses. No word is lost and the rate is kept. In the unit bench a
40,000-cycle stall took 464 more words before ``smp_ready`` fell.

Slots
~~~~~

A slot is 8 cycles. ``slot_start`` is high in cycle 0 and ``slot_cycle``
counts 0 to 7, and it rests at 7 between slots. The next slot is decided in
cycle 7 (or in any cycle while no slot runs), so it can follow with no gap.
``seq`` starts a slot when ``step_ready`` and ``room`` are high and one of
these holds:

.. list-table::
   :header-rows: 1

   * - slot kind
     - condition
     - effect
   * - word
     - the equalizer packet's next word is in the buffer, or it is a tail
       word taken as zero
     - ``slot_read``, one word to the equalizer
   * - first
     - no equalizer packet, the estimator packet's taps are done, and no cut
       is waiting to reach the traceback
     - ``read_start`` in the deciding cycle, then ``slot_read`` of word 62
   * - empty
     - one of the 15 slots after the last word slot
     - the datapath advances with no new word

A word's step reaches ``trb`` about seven slot starts after its word slot,
because every unit begins the work of a slot at ``slot_start`` with the last
result it captured (two slot starts in ``eq``). The 15 empty slots flush the
datapath after a packet that no word follows, with a wide margin. They cost
120 cycles and only run while no word is available.

The equalizer begins work on word 62 at the start of the slot after the one
that delivers it, so ``tap_swap`` is high with that slot's ``slot_start``.
The active taps change at the end of that cycle, after the last product of
the previous packet has been taken.

Estimator
~~~~~~~~~

``est_start`` follows ``frame_preamble`` by one cycle, which is at least one
cycle after word 63 has been written. The estimator's packet is known to be
free at that point. A packet is at least 3,168 words long before the next one
can reach its word 63 without a cut, and the buffer cannot hold a complete
packet together with the words before it. An assertion checks this. The taps
are ready from ``est_done`` until the packet's first slot. A cut of the
estimator's packet aborts a running estimate with ``est_abort``, one cycle
later, or drops taps that are already done.

Cuts
~~~~

A cut of a packet that has not yet reached the equalizer needs nothing
beyond its record. A cut of the equalizer's packet stops its word slots at
once. ``seq`` keeps starting empty slots until the 15 after the last word
slot have ended, then pulses ``trb_cut`` and only then lets the next packet
start. The cut packet's last step has reached ``trb`` by then, and no step of
the next packet has.

The interface document bounds the time at which the cut reaches the decision
port, and the bounds follow from this drain. Counting the cycle in which the
cutting word is taken as cycle 0, the last word slot is decided in cycle 0 at
the latest, because the framed ``smp_sop`` stops word slots in cycle 1. The
15 empty slots are decided in cycles 8 to 120, the last one ends in cycle 128,
and ``trb_cut`` is high in cycle 129. ``trb`` can still hand a decision to
``dout`` in that cycle, so a byte of the packet can be offered for the first
time in cycle 130. Counted from the cycle in which ``regs`` takes the write
that clears ``ENABLE``, each of these comes one cycle later, because ``run``
falls one cycle after ``enable``.

No slot starts while ``step_ready`` is low, so a stall of the decision port
that fills the traceback also holds up the drain. The reversal store then
holds s of the decisions of a block (at most 128), and the next job, its trace
reads done, waits for the store to empty before its decode reads, the last of
which frees the place that ``step_ready`` waits for. Counting the last cycle
in which the port held a byte back as cycle 0, with the port taking every byte
after it, decisions leave the store in cycles 2 to s + 1, the decode reads are
issued in cycles s + 2 to s + 129, and ``step_ready`` rises in cycle s + 130.
The 15 empty slots are decided from then on, ``trb_cut`` is high in cycle
s + 251, and a byte can be offered for the first time in cycle s + 252, at
most 380. Runs of the top-level bench with such cuts reached cycle 130, and
cycle s + 252 for s from 1 to 125.

Clearing ``ENABLE`` lowers ``run`` one cycle later, which cuts the open
packet. Complete packets, including their estimate, still finish. Words
accepted while ``run`` is low are discarded, and after ``RUN`` returns every
word is discarded until the next framed ``smp_sop``.

Enable, run and idle
~~~~~~~~~~~~~~~~~~~~

``cache_load`` is a one-cycle pulse in the cycle after ``enable`` rises
while ``idle`` is high. When ``enable`` rises while ``idle`` is low, no load
starts and the cache keeps its words, because mf, bmp and trl read it in
every slot of the packets still held. The table window is closed while
``idle`` is low, so the memory still holds the cached words.
``run`` is registered from ``enable``, its one-cycle-delayed copy,
``~cache_load`` and ``cache_ready``, so it stays low through the cache load
and falls one cycle after ``enable``. ``idle`` is registered and is high when
no packet record is held, the estimator is idle with no taps waiting, the
datapath has drained with no cut pending, and ``trb`` and ``dout`` are idle.

Top level
~~~~~~~~~

``demod`` holds one instance of each unit. Every ``clk`` unit gets the core
reset ``core_rst_n`` from ``crg``, and ``ahb`` the fabric reset ``fab_rst_n``.
``scan_out`` is tied low until the flow stitches the chains.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - takes from
     - gives to
   * - ``u_crg``
     - ``crg``
     - reset and test pins
     - all units
   * - ``u_ahb``
     - ``ahb``
     - AHB pins, ``u_regs`` (bridge, ``irq_core``)
     - AHB pins, ``irq``, ``u_regs``
   * - ``u_regs``
     - ``regs``
     - ``u_ahb``, status and events
     - ``enable``, table and Gram windows
   * - ``u_seq``
     - ``seq``
     - ``enable``, ``u_pbuf``, ``u_est``, ``u_mf``, ``u_trb``, ``u_dout``
     - slot timing to all datapath units, ``u_est``, ``u_eq``, ``u_mf``,
       ``u_trb``, ``run`` and ``idle``
   * - ``u_pbuf`` (``u_bank0``, ``u_bank1``)
     - ``pbuf``
     - sample pins, ``u_seq``, estimator reads
     - ``smp_ready``, ``u_eq`` words, ``u_est`` data, events
   * - ``u_est`` (``u_gram``)
     - ``est``
     - ``u_seq``, ``u_pbuf``, Gram window
     - shadow taps of ``u_eq``, ``NOISE``, ``EST_CYCLES``
   * - ``u_eq``
     - ``eq``
     - ``u_pbuf``, ``u_est``, ``tap_swap``
     - ``u_mf``
   * - ``u_mf`` (``u_table``)
     - ``mf``
     - ``u_eq``, ``cache_load``, table window
     - ``u_bmp``, pseudo-symbols to ``u_bmp``, trellis start and gains to
       ``u_trl``
   * - ``u_bmp``
     - ``bmp``
     - ``u_mf``
     - ``u_trl``
   * - ``u_trl``
     - ``trl``
     - ``u_bmp``, ``u_mf``
     - ``u_trb``
   * - ``u_trb`` (``u_surv0`` to ``u_surv2``)
     - ``trb``
     - ``u_trl``, ``trb_cut``
     - ``u_dout``, ``step_ready``, ``idle``
   * - ``u_dout``
     - ``dout``
     - ``u_trb``
     - decision pins, ``room``, ``idle``, ``evt_pkt_done``

Ports
~~~~~

.. list-table:: ``pbuf``
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``smp_valid``, ``smp_sop``, ``smp_data``, ``smp_ready``
     - in, in, in, out
     - sample port
   * - ``run``
     - in
     - from ``seq``, words are framed only while high
   * - ``slot_read``
     - in
     - read the equalizer packet's next word in this ``slot_start`` cycle
   * - ``read_start``
     - in
     - the estimator packet becomes the equalizer packet at word 62
   * - ``read_active``, ``read_ready``
     - out
     - an equalizer packet is held, and its next word can be read
   * - ``frame_preamble``
     - out
     - word 63 of the open packet is framed
   * - ``frame_cut``, ``cut_read``, ``cut_est``
     - out
     - the open packet is cut, and is the equalizer's or the estimator's
       packet
   * - ``evt_discard``
     - out
     - a word is discarded
   * - ``empty``
     - out
     - no packet record is held
   * - ``eq_valid``, ``eq_first``, ``eq_last``, ``eq_word``
     - out
     - the stream to ``eq``
   * - ``rd_req``, ``rd_word``, ``rd_grant``, ``rd_valid``, ``rd_data``
     - in, in, out, out, out
     - estimator preamble reads

.. list-table:: ``seq``
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``enable``, ``run``, ``cache_load``, ``cache_ready``
     - in, out, out, in
     - ``CTRL.ENABLE``, ``STATUS.RUN`` and the table cache
   * - ``slot_start``, ``slot_cycle``
     - out
     - slot timing
   * - ``slot_read``, ``read_start``, ``read_active``, ``read_ready``
     - out, out, in, in
     - equalizer reads in ``pbuf``
   * - ``frame_preamble``, ``frame_cut``, ``cut_read``, ``cut_est``,
       ``buffer_empty``
     - in
     - from ``pbuf``
   * - ``est_start``, ``est_abort``, ``est_busy``, ``est_done``
     - out, out, in, in
     - estimator control
   * - ``tap_swap``
     - out
     - to ``eq``
   * - ``step_ready``, ``room``, ``trb_idle``, ``dout_idle``, ``trb_cut``
     - in, in, in, in, out
     - traceback and decision FIFO
   * - ``idle``
     - out
     - ``STATUS.IDLE``

Checks
~~~~~~

``pbuf`` asserts that a write never goes over a word still needed, that a
word read for the equalizer has been written and is still held, that the
input register is never overrun, that ``frame_preamble`` finds the estimator
record free, and that ``read_start`` never meets a cut and always finds an
estimator packet. The estimator's 6,000-cycle bound is asserted in ``est``.
Verilator 5 does not take the sequence range a check in ``seq`` would need,
and a counter only for the check would be logic that serves no function.

Model
~~~~~

``model/framing.py`` gives ``frame(events, enabled=False)``. It takes the
input as a list of timed events (words with their ``smp_sop``, and changes of
``ENABLE``) and returns every packet in arrival order with its words, its cut
mark and word count, and for a complete packet its 16 tail words, together
with the discard and cut counts. A tail word is the next framed word when it
arrives within 2,000 cycles of the packet's last word, and zero when it
arrives more than 20,000 cycles later or never. The function raises
``ValueError`` for a tail word between the two, for a word during the
512-cycle table load after ``ENABLE`` is set, and for a word within 16 cycles
of ``ENABLE`` being cleared, because the interface leaves those outcomes
open.

Verification
~~~~~~~~~~~~

``tests/unit/pbuf/make_vectors.py`` builds one input stream and writes it
with the model's packets. The testbench runs ``pbuf`` and ``seq`` with
stand-ins for the estimator (it reads every preamble word and then random
ones, and finishes after a latency set for each packet), for ``step_ready``
and ``room`` (low one cycle in 16 at random, and low throughout a
40,000-cycle stall), and for the cache load (100 cycles). It checks every
equalizer word and flag in order against the model, the estimator data and
its timing, the grant wait, ``tap_swap``, the traceback cuts and their drain,
slot spacing, ``run``, the discard and cut counts, ``smp_ready`` in reset and
in the stall, and ``idle`` at the end.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - packet 0, words 11 cycles apart, next packet 1,800 cycles later
     - equalizer catches up and waits for the tail, 16 words from packet 1
   * - packets 1 and 4, followed by a packet within 2,000 cycles
     - all 3,122 words, tails from the next packet
   * - packet 2, cut by ``smp_sop`` at 40 words
     - no estimate, not on the equalizer
   * - packet 3, offered every cycle, cut at 1,500 words
     - estimate done, cut on the equalizer, ``trb_cut`` after 15 empty
       slots
   * - 40,000-cycle stall in packet 4
     - ``smp_ready`` falls after 464 words, no word lost
   * - packet 5, followed by 30,000 cycles of silence
     - 16 zero tail words
   * - packet 6, cut by ``ENABLE`` cleared during its estimate
     - estimate aborted
   * - packet 7, followed by a 10-word packet cut by ``ENABLE``
     - tail of 10 words and 6 zeros
   * - stray, surplus and disabled words
     - 34 discards and 4 cuts, as the model
   * - estimator reads
     - longest wait for a grant 3 cycles, data always two cycles after it
   * - run
     - 238,963 cycles, 0.5 s of simulation

Each check was seen to fail. Vectors written with ``--corrupt`` (a changed
tail word, one discard too many, two words swapped) give a mismatch, and so
do nine mutants of the RTL built outside the tree: data one cycle after the
grant, a grant that ignores the write, one drain slot, ``smp_ready`` that
ignores a full buffer (the overwrite assertion fires), tails always zero,
the tap swap in the first slot, packets that never close, no tail timeout,
and ``smp_ready`` high in reset.

A trial synthesis of the two modules alone (Yosys with the slang front end
and ABC, sky130_fd_sc_hd at ss 1.60 V 100 C, memories and clock gates as black
boxes) gives 918 cells for ``pbuf`` and 64 for ``seq``, within the planned
1,200. It is an estimate outside the project flow, with no timing report.

The bench does not apply a core reset in mid-traffic and does not run the
real datapath units, so the drain of 15 slots is checked against the bench's
own count, not against the units' real latency.
