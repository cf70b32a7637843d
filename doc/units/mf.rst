Matched filters
---------------

The matched filters ``mf`` correlate the equalized samples with the three
principal PAM pulses of the symbol's modulation index,

    y_k(i) = sum_{t=0}^{7} g_{p,k}[t] e[2i + t],   p = i mod 2,  k = 0, 1, 2

for symbols i = 64 to 3,167, with the real 10-bit taps g from the table. The
I and Q parts are filtered apart.

The filters run in transposed form, so each slot needs only the newest pair.
Pair j (e[2j], e[2j+1]) is the last pair of symbol j-3 and contributes taps
6 and 7 to it, taps 4 and 5 to symbol j-2, taps 2 and 3 to symbol j-1 and
taps 0 and 1 to symbol j. Symbol j-3 is finished with it. The sums of the
other three symbols are kept as partial sums of six, four and two taps, and
each moves one place along with the next pair. For example, pair 67 finishes
symbol 64, which had taps 0 to 5 from pairs 64, 65 and 66. The tap set of
symbol j-d has parity p(j) xor (d mod 2).

Six lanes (I and Q of each pulse) each form one 10 x 10 product a cycle, and
the slot cycle is the step. The operands of a step are selected and
registered in its slot cycle, the tap as its five radix-4 Booth digits.

.. list-table::
   :header-rows: 1

   * - slot cycle
     - symbol
     - tap
     - sample
     - result
   * - 0, 1
     - j-3
     - 6, 7
     - e[2j], e[2j+1]
     - output
   * - 2, 3
     - j-2
     - 4, 5
     - e[2j], e[2j+1]
     - six-tap sum
   * - 4, 5
     - j-1
     - 2, 3
     - e[2j], e[2j+1]
     - four-tap sum
   * - 6, 7
     - j
     - 0, 1
     - e[2j], e[2j+1]
     - two-tap sum

The product follows a cycle later, beside the partial sum that it will be
added to, and the addition takes the cycle after that. The product is kept
as two carry-save vectors (five Booth rows and one row for the last
negative digit, reduced by three levels of full adders), so its carry
propagation merges into the addition. Sums are held in two parts, bits 10:0
and 22:11, with the carry out of the low part kept beside them and added
into the high part one step later, so no addition is wider than 12 bits.
Each addition is built from carry-select parts of 4 bits.
The base of a step takes in the held carry of its partial sum.
The last sum of the finished symbol is registered at the end of cycle 3,
and its held carry is added before it is rounded and saturated in cycle 4,
so ``out_valid`` is high in cycle 5 of the
slot that takes the pair. The last addition of a slot, into the two-tap
sum, falls in cycle 1 of the next slot, well before that slot reads the sum
in its cycle 6.

Scaling
~~~~~~~

The two-tap sum starts at 128, so the sum of all eight products carries the
rounding half. The output is (sum + 128) >> 8, which rounds half up,
saturated to -2048..2047. With \|g\| and \|e\| at most 512 the exact sum fits in
23 bits, so every sum is taken modulo 2^23 and is still exact. While the equalized samples stay within the 8-bit input range
(\|e\| <= 127), the output is at most 8 x 512 x 127 / 256 = 2,032 in size, so
the filters never saturate, whatever the taps. Saturation acts only when the
equalizer output leaves that range.

Stream
~~~~~~

The pair strobed by the equalizer is taken at the next ``slot_start``. Cycle
0 reads it straight from ``in_samples`` and ``in_first``, and a copy
register holds it for cycles 1 to 7, because the equalizer strobes its next
pair in cycle 7 of this slot. A pair must therefore never be strobed in a
slot start cycle, and at most one pair may come between two slot starts.

``in_first`` (pair 64) clears a fill count and the pair parity. The first
three pairs of a packet only fill the partial sums, so the first strobe is
symbol 64, from pair 67, with ``out_first``. ``out_last`` comes with symbol
3,167, from pair 3,170 with ``in_last``. ``out_parity`` is i mod 2. The
flags stay with ``out_y`` until the next strobe. A full packet gives 3,104
strobes.

Table cache
~~~~~~~~~~~

The table memory ``u_table`` is a ``sram_256x32`` inside the unit. A
``cache_load`` pulse clears ``cache_ready`` and reads, one word a cycle, the
taps at 0x00 to 0x2F, the pseudo-symbols of u = 0 and 1, then 0xC0 and
0xC1, 98 reads in all. The data comes back two cycles after the address and
is shifted into three shift registers through gated clocks, so the cache
needs no write decoder. ``cache_ready`` rises 101 cycles after the
``cache_load`` cycle. A ``cache_load`` during a load restarts it.

The pseudo-symbols satisfy beta(3-u, 3-c) = conj(beta(u, c)), and bmp forms
the entries of u = 2 and 3 from those of u = 0 and 1. Of each block of 16
words (p, k) at 0x40 + 48p + 16k the cache therefore reads only the first
eight, so the load visits 0x40 to 0x47, 0x50 to 0x57 and so on up to 0x90
to 0x97. The other words of the pseudo-symbol area are never read, and
firmware may leave anything in them.

.. list-table::
   :header-rows: 1

   * - cache
     - words
     - registers
     - export
   * - taps
     - 0x00 to 0x2F, bits [9:0]
     - 48 x 10 bits, entry 24p + 8k + t
     - none
   * - pseudo-symbols
     - 0x40 + 48p + 16k + 4u + c for u = 0 and 1, bits [27:16] and [11:0]
     - 48 x 24 bits
     - ``pseudo``, entry e = 24p + 8k + 4u + c at [24e+23:24e] =
       {im[11:0], re[11:0]}
   * - trellis start
     - 0xC0, bits [5:0]
     - 6 bits
     - ``trellis_start``
   * - loop gains
     - 0xC1
     - 32 bits
     - ``loop_gains``

The cache holds its values until the next load, whatever firmware writes
to the memory in between.

Firmware port
~~~~~~~~~~~~~

The register block reaches ``u_table`` through the ``fw_*`` port. A request
is a one-cycle ``fw_req`` with ``fw_write``, ``fw_addr`` and ``fw_wdata``.
While no load runs it is served in its own cycle, and ``fw_ack`` pulses
exactly two cycles later, for a read with the word on ``fw_rdata``, which
holds it until the next read of the memory. A request may then come in every
cycle.

A request that arrives while the cache load reads the memory waits, and is
served in the cycle after the last read of the load. Its ``fw_ack`` therefore
comes at most 100 cycles after the request, or later if a new
``cache_load`` restarts the load. The payload must stay until ``fw_ack``, and
no other request may come before it, as the register block does. Firmware
meets this case when it clears ``ENABLE`` soon after setting it and then
accesses the table window. The cache keeps the words as they were before
the request, and the write lands in the memory after the load. A request in
the ``cache_load`` cycle itself is served at once, ahead of every read of
the load, so a write there does reach the cache.

The table memory keeps its words across a core reset, which can come in any
cycle. Its write enable is therefore built only from terms that the reset
clears, so the reset can end an access but never start a write. The service
condition takes ``load_clear``, a flop that equals ``~load_active`` from the
first clock edge after the reset on and is cleared by the reset, instead of
``~load_active``, which the reset raises.

Clock gates and checks
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - registers
     - enable
   * - ``u_taps_gate``
     - tap cache
     - a tap word arrives
   * - ``u_pseudo_gate``
     - pseudo-symbol cache
     - a pseudo-symbol word arrives
   * - ``u_misc_gate``
     - ``trellis_start``, ``loop_gains``
     - word 0xC0 or 0xC1 arrives
   * - ``u_copy_gate``
     - pair copy and its last flag
     - a pair taken at slot start

The assertions ``no_pair_at_start``, ``pair_per_slot`` and
``one_firmware_request`` check the stream and port rules above.

Model
~~~~~

``model.mf.matched_filter(eq_samples, table_words)`` takes e[128] to e[6341]
as returned by ``model.eq.equalize`` and the 256-word table image. It
returns 3,104 entries for symbols 64 to 3,167, each (parity, [(i0, q0),
(i1, q1), (i2, q2)]). ``cache_fields`` and ``pseudo_bus`` give the cache
contents (the 48 cached pseudo-symbols) and the ``pseudo`` value of an
image.

Unit test
~~~~~~~~~

``tests/unit/mf/run.sh`` writes the vectors with ``gen_vectors.py`` and runs
``tb_mf``. Every unused bit of both tables is random, so those bits must be
ignored. Table A holds conjugate pseudo-symbols in the upper half of each
block, as the stored tables do. Table B is random throughout, and its export
shows that the upper halves are never read. The bench writes table A through
the firmware port in shuffled order, reads back 64 random words, loads the
cache and checks every export. It then runs a full packet of full-range
samples and a packet cut after 1,000 pairs. With the slots stopped it writes
table B, checks that the cache still holds A, reloads and runs a full packet
with B, with a 40-cycle stop in the middle. At the end it writes the loop
gains during one more load and reads a random word during another, and
checks that both requests wait, that the cache keeps the old gains and that
the write has reached the memory. Slots have random gaps, and each pair
arrives in a random cycle from 1 to 7 of its slot or in the gap behind.
Every output, flag and acknowledge is compared with the model and the port
rules, and each load must take the time given above.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - symbols compared
     - 7,205, no mismatch
   * - firmware reads compared
     - 131, no mismatch
   * - cache exports compared
     - after each of three loads and after the second table was written
   * - ``cache_load`` to ``cache_ready``
     - 101 cycles

The run with ``+corrupt`` flips one bit of one expected symbol and must fail.
