Decision output
---------------

``dout`` packs the decisions from ``trb`` into bytes and drives the decision
port. Three decisions wait in the packer, and the fourth completes the byte,
which goes straight into a 4-byte FIFO. The FIFO shifts towards its head,
and the head entry drives ``dec_data``, ``dec_sop``, ``dec_eop`` and
``dec_err`` from flops. ``dec_valid`` is high while the FIFO holds a byte.

Decision ``4b + j`` of a packet goes to bits ``[2j+1:2j]`` of byte ``b``. The
byte whose first decision carries ``in_first`` gets ``dec_sop``, and the byte
whose last decision carries ``in_last`` gets ``dec_eop``, so a whole packet
gives 768 bytes.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``in_ready``
     - registered, high when the FIFO will have a free entry or the packer
       fewer than three decisions in the next cycle
   * - ``room``
     - always high, see below
   * - ``pkt_done``
     - one-cycle pulse, the cycle after a byte with ``dec_eop`` and without
       ``dec_err`` is taken
   * - ``idle``
     - FIFO and packer empty

A slot never writes into ``dout`` directly. ``trb`` holds its decisions back
under ``in_ready`` and stops new slots with ``step_ready`` once its survivor
memory is short of space, so ``room`` is tied high. A ``room`` that fell with
a full FIFO would stop slots during every release burst against a port that
takes fewer than one byte in four cycles, although the port keeps up on
average (one byte in 32 cycles). At a port duty of 20% that would cost
up to about 20 slots in every 128.

Cut
~~~

A cut token applies to the open packet, the one whose first decision has
arrived and whose last has not. A token with no open packet changes nothing.
The open packet's bytes are always the tail of the FIFO, so the unit counts
them from the push of the packet's first byte. A byte has been offered when
it is the head or has already been taken, which is the case exactly when
every byte in the FIFO belongs to the open packet.

.. list-table::
   :header-rows: 1

   * - state at the token
     - outcome
   * - first byte not yet formed
     - packer cleared, nothing appears
   * - open packet's bytes queued behind an older packet's byte
     - those bytes dropped, nothing appears
   * - a byte of the packet at the head, or one already taken
     - the head stays until taken, the bytes behind it are dropped, and the
       closing byte (``dec_data`` = 0, ``dec_eop`` = 1, ``dec_err`` = 1)
       follows

The token is taken even with a full FIFO as long as the packer has room, and
after the drop at most two entries are held, so the closing byte always
fits in the same cycle.

Reset
~~~~~

While ``rst_n`` is low the FIFO and the packer are empty, so ``dec_valid``
is low, and ``in_ready`` is low. It rises with the first clock edge after the
reset ends. The head entry is reset too, so the port flags are
never unknown.

Verification
~~~~~~~~~~~~

``tests/unit/dout/make_vectors.py`` writes the input transfers and the
expected port bytes, taken from ``pack`` of the model. The testbench drives
``dec_ready`` at random (70% high), with stalls and an always-ready phase
where the scenario asks for them. It checks every byte and flag, that an
offered byte and its flags stay until taken, ``pkt_done`` against every
byte taken with ``dec_eop`` and without ``dec_err``, ``idle`` and
``in_ready`` against the offered bytes, and that ``dec_valid`` and ``in_ready`` stay low
in every reset cycle.

.. list-table::
   :header-rows: 1

   * - case
     - FIFO at the token
     - result
   * - five whole packets, the last after a reset that hit a stalled byte on
       the port
     -
     - 768 bytes each, bit-exact, five ``pkt_done`` pulses
   * - first byte on the port with ``dec_ready`` = 0, then cut
     - 4 bytes, all of the packet, port stalled
     - first byte with ``dec_sop``, then the closing byte
   * - three decisions, then cut
     - empty
     - nothing
   * - cut while the last byte of the packet before is stalled
     - 4 bytes, 3 of the cut packet
     - nothing of the cut packet
   * - cut after 2,000 decisions
     - 1 byte of the packet
     - a prefix of its bytes, then the closing byte
   * - run
     -
     - 20,043 cycles, 4,568 bytes, two closing bytes

Each check was seen to fail: a changed expected byte gives one mismatch, and
two changed designs (a cut that never counts the head as offered, and one
that never keeps the head) break the handshake check and the byte stream in
the first-byte case.
