Traceback
---------

``trb`` stores the survivor words of the trellis and turns them into symbol
decisions in blocks of 128 steps. It holds six blocks in the three survivor
memories, decodes each block once the block after it is complete, and hands
the decisions of a block to ``dout`` in symbol order through a 128-entry
reversal store. Only the 3,072 data symbols (steps 32 to 3,103, symbols 96 to
3,167) leave the unit.

Survivor blocks
~~~~~~~~~~~~~~~

Step ``t`` of a packet (symbol ``64 + t``) belongs to packet block ``t div
128`` at position ``t mod 128``. A packet has 24 full blocks and a last block
of 32 steps. The six physical blocks form a ring, and a packet's blocks take
consecutive ring places. The first block of a packet is the ring place after
the last block of the packet before, or place 0 after reset. A cut packet
leaves its places to the next packet, which starts at the cut packet's first
place. Consecutive places sit in different memories, so the block being
written, traced and decoded never share a memory.

.. list-table::
   :header-rows: 1

   * - ring place
     - memory
     - addresses
   * - 0, 1, 2
     - ``u_surv0``, ``u_surv1``, ``u_surv2``
     - ``0x00`` to ``0x7F``, position ``p`` at ``p``
   * - 3, 4, 5
     - ``u_surv0``, ``u_surv1``, ``u_surv2``
     - ``0x80`` to ``0xFF``, position ``p`` at ``0x80 + p``

Each survivor word is written in the cycle of its ``in_valid`` strobe. With
the last step of a block (position 127 or ``in_last``) the block is complete
and ``in_best`` is kept as the block's end state.

Decoding rule
~~~~~~~~~~~~~

The model follows this rule exactly:

* Block ``n`` is decoded from the state found by tracing block ``n + 1``
  back over all its steps, starting from the best state after the last step
  of block ``n + 1``.
* The last block of a packet is decoded directly from the best state after
  step 3,103.
* Decoding of block 0 stops at step 32, so the sync-marker steps are never
  decided.

A traceback step from state ``s`` after step ``t`` reads ``u`` from bits
``[2s+1:2s]`` of the survivor word and moves to ``s - k u mod 16``, with
``k = 4`` for even ``t`` and ``k = 5`` for odd ``t``. For example, block 22
(steps 2,816 to 2,943) is decoded after tracing block 23 from the best state
after step 3,071, and block 23 after tracing the 32 steps of block 24 from
the best final state.

Jobs and the read engine
~~~~~~~~~~~~~~~~~~~~~~~~

The decoding of one block is a job. Jobs run in ring order from the oldest
held block. A job starts when its block is complete and either is the
packet's last block or has a complete successor, and when the previous job's
reads have all returned. The job first issues the trace reads of the
successor, from its last position down to 0, then the decode reads of its
own block. The engine issues one read a cycle. A survivor write to the same
memory takes the cycle, and the read follows one cycle later.

Read data arrives two cycles after the read is issued, and the state is
updated once a cycle on each returning word, so the traceback never waits on
its own loop. A job of a full block takes 256 reads and three cycles of
start and drain. The block is free again in the cycle after its last decode
read has been issued.

Reversal store and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reversal store (``trb_reversal``) is a stack of 128 two-bit entries,
built as a shift register on a gated clock. Decoding pushes the decisions of
one block from its last position down, so the top of the stack holds the
oldest decision. Once the last decision of the block is in, the store is
released to ``dout``, one decision a transfer, until it is empty. The decode
reads of the next job wait until the store is empty, while its trace reads
go ahead during the release.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``dec_valid``
     - a decision or a cut token is offered
   * - ``dec_symbol``
     - the decision, top of the reversal store
   * - ``dec_first``
     - symbol 96 of the packet
   * - ``dec_last``
     - symbol 3,167 of the packet
   * - ``dec_cut``
     - cut token, no symbol

Schedule
~~~~~~~~

In steady state block ``n + 2`` is written while the job of block ``n``
traces block ``n + 1`` and decodes block ``n``. The job runs in bursts at one
read a cycle and uses about 259 of the 1,024 cycles of a block, which is two
reads a slot on average. The release takes at least 128 cycles because
``dout`` takes at most one decision a cycle.

At the end of a packet, the job of block 22 has started with the completion
of block 23. The jobs of blocks 23 (160 reads) and 24 (32 reads) follow as
soon as the store is free. With the decision port always ready, the last
decision of a packet left 455 cycles (57 slots) after its last step in the
unit testbench. The next packet needs no help from this flush. It writes its
blocks 0 to 2 into the three places that the old packet no longer holds, and
it reaches the old packet's places only 384 steps later.

.. list-table:: Accesses of one survivor memory
   :header-rows: 1

   * - access
     - when
   * - write
     - in the cycle of ``in_valid``, at most one a slot, always granted
   * - read
     - one a cycle while a job of a block in this memory runs, skipped in a
       write cycle

Step admission
~~~~~~~~~~~~~~

``step_ready`` is high when the open block has room for at least 16 more
steps, or the next ring place is free. Steps arrive only from started slots,
at most one a slot. The datapath delivers the step of a slot within 15 slot
starts of that slot, which is the bound that ``seq`` also uses to drain the
datapath before a cut. When ``seq`` decides to start a slot, at most 16 steps
are therefore not yet counted in ``step_ready``: those of the slots still in
the equalizer, matched filters, branch metrics and trellis, and the one of
the slot that starts. A place is free only after the last decode read of its block
has been issued, so no survivor word is ever written over a word that has
not been decided. An assertion checks that every new block starts in a free
place.

The ring cannot lock up. When all six places are held, the oldest block's
successor is complete, so its job runs as soon as ``dout`` takes decisions.
After a packet's end at most three places are held by it, so the next
packet has three free blocks, and its slots stop only when the decision port
has held back the old packet's decisions for more than 384 steps.

Cut
~~~

A ``cut`` pulse applies to the open packet, the one whose first step has
arrived and whose last has not. A cut with no open packet changes nothing.
On a cut the unit frees all of the packet's blocks, stops the packet's job
and any of its reads in flight, and empties the reversal store if it holds
the packet's decisions. A decision that ``dout`` takes in the cycle of the
cut still goes through, and one that is offered but not taken is dropped. The
next packet starts at the cut packet's first place. One ``dec_cut`` token is
then sent after the last decision of the packet before. If a second packet
is cut while that token still waits, the two cuts share the token, because
the second packet cannot have released a decision ahead of it.

``idle`` is high when no block is held, no job or read is in flight, the
store is empty and no token waits.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - assertion
     - protects
   * - a new block starts in a free place
     - undecided survivor words
   * - no push and pop in one cycle
     - order of the reversal store
   * - no push into a full store
     - reversal store depth
   * - ``in_first`` only with no packet open
     - block framing
   * - ``cut`` never with ``in_valid``
     - the last step of a cut packet

Model
~~~~~

``model/trb.py`` gives ``traceback(survivor_words, best_states)``, which
returns the 3,072 data decisions of one packet from its 3,104 survivor words
and best states, and ``pack(decisions)`` for ``dout``.

Verification
~~~~~~~~~~~~

``tests/unit/trb/make_vectors.py`` writes eight packets of random survivor
words and best states and the model's decisions. The testbench issues one
item a slot only while ``step_ready`` is high and delivers each step four
slots later in the last cycle of a slot. A ``dout`` takes the decisions, and
a sink on its port stalls at random, with long stalls after packets 1 and 3,
and is always ready for the last two packets. The testbench checks every
decision and flag against the model, the cut tokens and ``idle`` on the
stream, and on the port every byte against ``pack``, the closing bytes and
``pkt_done``.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - whole packets 0, 1, 3, 6, 7
     - 3,072 decisions each, bit-exact
   * - packet 2, cut after 1,300 steps
     - 992 decisions (blocks 0 to 7) bit-exact, then one token
   * - packet 4, cut after 200 steps while packet 3 was stalled
     - no decision, one token after packet 3
   * - packet 5, cut after 150 steps while that token waited
     - no decision, no token of its own
   * - port bytes
     - 4,089, one closing byte (packet 2), five ``pkt_done`` pulses
   * - slots held back by ``step_ready``
     - 1,015 cycles in the stalls, none with the sink always ready
   * - run
     - 139,543 cycles, 0.4 s

Each check was seen to fail: a changed model decision gives a mismatch, the
``+ignore_ready`` option fires the free-place assertion, a room margin of one
step instead of four fires it too, and a ``dout`` without closing bytes breaks
the port stream of packet 2. A margin of two passes, which confirms the
count above. Dropping the block comparison from the token condition survives
the testbench, because the jobs of a closed packet follow each other without
a gap and the release flag alone holds the token back. The comparison stays,
so that the order does not rest on that timing.
