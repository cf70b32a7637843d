Branch metrics and trellis
--------------------------

Two units turn the matched-filter outputs into survivor words. ``bmp``
correlates the three outputs y_k of a symbol with the cached pseudo-symbols
and gives the 16 values C(u, c). ``trl`` runs one step of the 16-state
trellis on them, with its own phase and frequency for every survivor, and
gives the survivor word of the step and the best state after it. The
detector equations are those of the signal section. This section fixes
every width, rounding and cycle that they leave open, and the models
``model/bmp.py`` and ``model/trl.py`` follow it bit for bit.

Correlations (bmp)
~~~~~~~~~~~~~~~~~~

For symbol i with parity p and entry e = 4u + c,

    C(u, c) = sum_{k=0}^{2} conj(beta_{p,k}(u, c)) y_k(i)

with 12-bit pseudo-symbols (1.0 = 1024). The ``pseudo`` bus carries only
those of u = 0 and 1, and the others are taken as beta_{p,k}(3-u, 3-c) =
conj(beta_{p,k}(u, c)), the symmetry of the signal section. The conjugate
is exact, so a stored imaginary part of -2048 stands for +2048 in the
mirrored entry. The real part sums the six products beta_re y_re + beta_im
y_im, the imaginary part the six products beta_re y_im - beta_im y_re,
exactly. Each part is then divided by 1024, rounded half up (add 512, shift
right 10) and saturated to -2047..2047. The range is symmetric so that the
trellis can never meet -2048 there. With the stored tables and equalized
samples at the reference scale, the correct entry comes out near 670, so
the correlations saturate only on strong outliers.

With beta = a + jb and y = x + jz, entry e = 4u + c (u = 0 or 1) is (ax +
bz) + j(az - bx), and its mirror 15 - e is (ax - bz) + j(az + bx). The unit
therefore forms the four dot products over the pulses (the sums over k of
ax, bz, az and bx) of entries t and 15 - t in multiply cycle t = 0 to 7.
Each dot product is one carry-save tree. y_k is held as its radix-4 Booth
digits, so each of the three products gives six rows, and one more row
carries the ones of the last negative digits and, in the ax and az trees,
the rounding half 512. Six levels of full adders reduce the 19 rows to two
vectors, which are registered. The next cycle forms the four sums of the two
entries (ax + bz, az - bx, ax - bz and az + bx) in carry-save form and keeps
bits 25:10 with the carry out of bits 9:0. The cycle after that adds the two
vectors in 4-bit carry-select parts and saturates the result. Every sum is
taken modulo 2^26, which is exact because no sum leaves that range. Each part
is rounded and saturated on its own, because negating a rounded or saturated
value would not give the same result. Results of pairs 0 to 6 wait in
staging registers, and all 16 entries move to ``out_c`` together with pair 7
(entries 7 and 8).

The trees take their operands from registers. The pseudo-symbol register
of a pulse is loaded with the entry of the next pair, and the digit
registers follow ``in_y`` and its flags in every cycle except while pairs 1
to 7 of a word are multiplied. In the cycle before a slot start both
therefore hold the new word and its pair 0, and the multiply of pair 0
falls in the slot start cycle itself.

.. list-table:: bmp timing, cycles from the slot start that takes the word
   :header-rows: 1

   * - cycle
     - work
   * - -1
     - ``in_y``, its flags and the pair 0 pseudo-symbols are in the operand
       registers, if a word was strobed since the last slot start
   * - 0 to 7
     - dot products of pairs 0 to 7 (entries t and 15 - t)
   * - 1 to 8
     - entry sums of pairs 0 to 7 in carry-save form
   * - 2 to 9
     - addition, rounding and saturation of pairs 0 to 7
   * - 10
     - ``out_valid``, with ``out_c`` and the flags loaded at the end of cycle 9

The mf result stays on ``in_y`` until its next strobe, and the operand
registers hold their word through pair 7, so bmp needs no second copy. A
word must be strobed at least one cycle before the slot start that takes
it, which the stream rule of never strobing in a slot start cycle already
gives. mf strobes in cycle 5 of the slot before. Cycles 8 to 10 fall in the
next slot when slots follow each other, and its work then starts beside
them. The bmp strobe falls in cycle 2 of that slot, or in an idle cycle
when slots have gaps.

Trellis step (trl)
~~~~~~~~~~~~~~~~~~

Each survivor s keeps a metric m_s, an absolute phase theta_s, a frequency
nu_s and its correlative symbol c_s. The tracked phase phi_s of the
detector equations is held together with the phase state, theta_s =
(2s + tau) 2^11 + phi_s modulo 2^16, so the tilt tau never needs its own
register. At the start of a packet theta_s = 2s 2^11, nu_s = 0, c_s is the
start symbol of table word 0xC0 for every s, m is 0 at the start state and
-2^14 elsewhere.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
   * - metric m
     - 16 bits, modulo 2^16, never renormalized
   * - phase theta
     - 16 bits unsigned, 2^16 = one turn, so 2^11 is one phase state
       (2 pi / 32)
   * - frequency nu
     - 16 bits signed, 2^-20 turn per symbol (1/16 of a theta LSB), wraps
   * - cos, sin
     - 12 bits signed, amplitude 2047, see the table below
   * - products
     - 12 x 12 signed, the low 6 bits dropped (floor), 18 bits kept
   * - branch metric
     - (P1 + P2 + 32) >> 6, -2048..2048

Step t uses the correlations of symbol 64 + t, whose parity is t mod 2 and
k = 4 + parity. With (cos, sin) the table values at theta_s, the branch from
survivor s on symbol u has the products

    P1 = (cos * Re C(u, c_s)) >> 6,   P2 = (sin * Im C(u, c_s)) >> 6

and reaches state q = s + k u mod 16 with the path metric
m_s + ((P1 + P2 + 32) >> 6) modulo 2^16.

Every state q has four candidates, one for each u. They are computed in a
fixed order g = 0 to 3, in which g takes the symbol

    u = ((q >> 2) - g) mod 4  for k = 4,   u = (q - g) mod 4  for k = 5.

The compare-select compares candidates 0 with 1 and 2 with 3, then the two
winners, and at each compare a tie keeps the earlier one. a >= b holds when
(a - b) mod 2^16 is below 2^15. The winner u* gives the new metric, the
survivor word bits [2q+1:2q] and the new c_q = u*.

The phase error of the new survivor uses the winning branch, s* = q - k u*:

    E1 = (~sin * Re C(u*, c_s*)) >> 6,   E2 = (cos * Im C(u*, c_s*)) >> 6

where ~sin is the bit inverse, -sin - 1, so E1 + E2 is Im{exp(-j theta) C}
scaled like the branch metric, less one LSB of Re C. The survivor copy is

    theta_q = theta_s* + (k (2u* - 3) mod 32) 2^11 + (nu_s* >> 4)
    nu_q    = nu_s*

and the loop filter, applied at the start of the next step, is

    theta_q += (E1 >> a) + (E2 >> a),   nu_q += (E1 >> b) + (E2 >> b)

with the shifts a and b of word 0xC1 counted on the 18-bit products. All
shifts are arithmetic, so they round towards minus infinity.

.. list-table:: Loop gains, table word 0xC1
   :header-rows: 1

   * - bits
     - field
     - shift on the full product
     - default
   * - [1:0]
     - proportional
     - 9 + value (a = 3 + value)
     - 2, shift 11
   * - [6:4]
     - integral
     - 10 + value (b = 4 + value)
     - 3, shift 13
   * - others
     - ignored
     -
     - 0

``model.trl.default_loop_gains()`` returns the default word, 0x32. With the
correct entry near 670 the proportional gain is then about 0.064 rad per
rad of phase error.

Cos and sin table
~~~~~~~~~~~~~~~~~

The lookup takes the top 8 bits n of theta and returns the values of the
angle (n + 1/2) 2 pi / 256, so truncating theta rounds it to the nearest
table point. A first-quadrant table T[m] = round(2047 sin((m + 1/2) 2 pi /
256)), m = 0 to 63, serves all four quadrants. With quadrant Q = n[7:6] and
m = n[5:0], sin takes T[m ^ 63 Q0] and cos T[~(m ^ 63 Q0)], and a value is
negated as the one's complement, -T - 1, for sin when Q1 is set and for cos
when Q1 xor Q0 is set. The half-point offset makes 63 - m a bit inverse, so
no value needs an adder, and every value lies in -2048..2047.

Metric range
~~~~~~~~~~~~

A branch metric is at most Lambda = 2048 in size. From any state every
state is reached in two steps (k = 4 then 5 or the reverse), so after two
steps all metrics lie within 4 Lambda = 8,192 of each other and the four
candidates of a state within 6 Lambda = 12,288. The start penalty 2^14 =
16,384 exceeds 4 Lambda, so from the second step on no path from another
start state can win, and the widest spread in the first steps is 2^14 +
4 Lambda = 24,576. All of these stay below 2^15, so the modulo compare is
exact.

Schedule
~~~~~~~~

The flags of a step are captured in cycle 2 of a slot, when ``in_valid`` is
high then or a result has been strobed since the last capture, and the step
starts in cycle 3. The flags go into registers for every state, so no port
of trl drives the step logic. The step reads ``in_c`` in place in its cycles
0 to 5 (slot cycles 3 to 8), and bmp strobes its next result no earlier than
slot cycle 10. The multipliers are shared between 16 units, one for each new
state q. Unit q takes candidate g of state q in branch cycle g, and in cycles
5 and 6 the phase errors of the two candidates of state q that can still
win.

.. list-table:: trl step, cycles from the step start (slot cycle 3)
   :header-rows: 1

   * - cycle
     - work
   * - -1
     - flags captured (slot cycle 2)
   * - 0
     - phase plus the proportional step of the last step (or the start
       values), lookups of group 0, frequency loop filter of states 0 to 7
   * - 0 to 3
     - multiplier operands of candidates 0 to 3
   * - 1
     - frequency loop filter of states 8 to 15
   * - 1 to 4
     - branch products of candidates 0 to 3, branch symbols of candidates
       0 to 3; lookups of groups 1 to 3 in cycles 1 to 3
   * - 2 to 5
     - predecessor metrics and path sums of candidates 0 to 3
   * - 4
     - compare of candidates 0 and 1, multiplier operands of the phase error
       of candidate 3
   * - 5
     - winner of candidates 0 and 1 against candidate 2, multiplier operands
       of the phase error of that winner; phase-error products of
       candidate 3
   * - 6
     - compare-select of all 16 states, two units of eight; phase-error
       products of the winner of candidates 0 to 2, stored only where
       candidate 3 has lost
   * - 7
     - proportional step of the winning phase error, survivor copy of theta,
       nu and c
   * - 7 to 11
     - best-state search
   * - 12
     - ``out_valid`` with the word, the best state and the flags (15 cycles
       after the slot start)

Branch cycle g needs only four survivors, the lookup group G_g: states 4g to
4g+3 when k = 4, and the states equal to g mod 4 when k = 5. Four lookup
units therefore serve all 16 survivors, unit j taking the states with
((s mod 4) - (s >> 2)) mod 4 = j. For example with k = 5, cycle 1 takes
states 1, 5, 9 and 13, and state 5 goes through unit 0.

Each unit loads the operands of its next multiplication into registers a
cycle ahead, so the multipliers start from flops. In cycles 0 to 3 the
correlation is the entry 4u + c of candidate g, chosen from ``in_c`` by one
16-way mux, with c the decision of the predecessor s = q - k u. The
correlative symbols of a step are the decisions of the step before, which
stay in their registers until cycle 6, so they need no copy of their own.
The table operand {sin, cos} of the predecessor comes straight from its
lookup through a one-hot select that is registered a cycle ahead. The
branch symbol of each candidate is registered in its product cycle, and in
the next cycle it chooses the predecessor metric that enters the carry-save
level of the path sum. Each state has two path
registers: candidates 0 and 2 share one, and candidates 1 and 3 the other.
The compare of cycle 4 reads candidates 0 and 1 before candidates 2 and 3
are stored over them at the end of cycles 4 and 5.

The winner of a state is known only at the end of cycle 6, too late for a
phase-error product and a loop filter before the lookups of cycle 0. We
therefore multiply the phase errors of both candidates that can still win.
Cycle 4 loads the entry and the stored table value, as {cos, ~sin}, of
candidate 3. Cycle 5 loads those of the winner of candidates 0 to 2, taken
from the compare of that cycle. The products of candidate 3 reach the
product registers at the end of cycle 5. At the end of cycle 6 the product
clock of each state is gated by its own compare-select, so the products of
the other candidate replace them only where candidate 3 has lost. The
registers then hold the winner's error until cycle 1 of the next step.
This gives the same error as a product of the final winner, because when
candidate 3 loses, the winner is the one that cycle 5 chose (the metrics of
a state are within 2^15, so the compares are transitive). Cycle 7 forms
the proportional step (E1 >> a) + (E2 >> a) of the selected error and
registers it, and cycle 0 adds it to the phase.

Each correlation is stored in the operand registers as the radix-4 Booth
digits of its real and imaginary parts (digit i from bits 2i+1, 2i and
2i-1), encoded as it is loaded. The multipliers (``trl_multiplier``) are
therefore arrays of six Booth rows and one constant row, reduced in four
carry-save levels and added with kept Sklansky carries. Each row is 13 bits
wide with its sign bit inverted, which adds 2^12 to it in place of a sign
extension. The constant row takes the six offsets away again (2^24 - 1365 x
2^12 = 0xAAB000) and carries the one of the last negative digit. Only bits
23:6 of the product are kept. The unit test compares the array with the
plain product for every pair of 12-bit operands.

The lookups of cycle 0 read the sums of the phase and its step with no
select in between. There is one for each state that can be in group 0
(states 0 to 3 and 0, 4, 8, 12), seven in all, and each drives at most eight
table operands and its own stored value. The four units above serve cycles 1 to 3 only.

The frequencies are not needed before the survivor copy in cycle 7, so
eight filter units serve them, unit i taking state i in cycle 0 and state
i + 8 in cycle 1, while the selected phase errors are still held.
The step flags (parity, first step, phase-error cycle) and the loop gains
are copied into registers for every state (``trl_flags``) and every
frequency unit (``trl_frequency``), so that no flag drives all 16 slices.
The gain copies are decoded one-hot, so that each gain shift is one and-or
level. They lag ``loop_gains`` by one cycle, which is safe because table
word 0xC1 changes only while the demodulator is idle.

The loop closes in the eight cycles of a step. Cycle 0 holds a 16-bit add,
the table lookup of group 0 and the select of the table operand. The lookup
reads both quarter-table entries from the low six index bits and lets the
quadrant bits, the last of the sum to settle, only select and negate. The
members of the later lookup units are decoded a cycle ahead. The
compare-select keeps
the tie rule above but spreads its compares: candidates 0 and 1 meet in
cycle 4, their winner meets candidate 2 in cycle 5, and cycle 6 compares
candidate 3 with candidate 2 and with the left winner side by side, then
selects. Every three-operand add (survivor copy, path sum, frequency
filter) is a carry-save level and a Sklansky prefix tree. The two-operand
adds are the proportional step (Sklansky) and the phase update of cycle 0
(Kogge-Stone). Every compare of cycles 4 to 6, and the group compares of
the best-state search, take the carry into the sign bit from a binary tree.
Without the ``keep`` attribute the gate mapper folds these trees back into
ripple chains of about twice the delay. The phase update of cycle 0 keeps
every generate and propagate net, because it feeds the lookups. The other
adds and the compares keep only the generate nets of every second level,
which holds the tree shape with about 7,000 fewer cells in the unit. The
multipliers keep every generate net, because they lost 1.6 ns with every
second level.

The best state is the lowest-numbered state of the largest metric. It is
found over five cycles. In cycles 7 to 10 the states 4n to 4n+3 of group n
are compared in two pairs, and a cycle later the two pair winners meet the
best so far, with the earlier state kept on a tie. All metrics of a step
lie within 2^15 of each other (see the metric range), so the modulo compare
orders them exactly and the grouping does not change the result.
``out_word``, ``out_best``, ``out_first`` and ``out_last`` stay until the
next ``out_valid``, and the search runs on its own counter, so the last step
of a packet comes out without another slot.

Clock gates and checks
~~~~~~~~~~~~~~~~~~~~~~

bmp has no ``scan_en`` port, so it uses enable flops and no clock gate. Its
assertion ``no_word_at_start`` checks that no word is strobed in a slot
start cycle.

.. list-table:: trl clock gates
   :header-rows: 1

   * - instance
     - registers
     - enable
   * - ``u_phase_gate``
     - theta, nu of states 0 to 7
     - cycles 0 and 7
   * - ``u_frequency_gate``
     - nu of states 8 to 15
     - cycles 1 and 7
   * - ``u_first_gate``
     - table values of the seven cycle-0 lookups
     - cycle 0
   * - ``g_lookup[j].g_store[g].u_table_gate``
     - table values of unit j, group g (1 to 3)
     - cycle g
   * - ``u_operand_gate``
     - correlation digits and table operands
     - cycles 0 to 5
   * - ``g_multiply[q].u_product_gate``
     - products of state q
     - cycles 1 to 5, and cycle 6 unless candidate 3 wins
   * - ``u_step_gate``
     - proportional steps
     - cycle 7
   * - ``g_path[q].g_store[g].u_path_gate``
     - path sums g and g + 2 of state q (g = 0, 1)
     - cycles g + 2 and g + 4
   * - ``u_left_gate``
     - winner of candidates 0 and 1
     - cycle 4
   * - ``u_third_gate``
     - that winner against candidate 2
     - cycle 5
   * - ``u_metric_gate``
     - metrics, decisions, word flags
     - cycle 6
   * - ``u_output_gate``
     - output registers
     - cycle 11

No array is written on two gated clocks. The two halves of nu are the
arrays ``lower_nu`` and ``upper_nu``, and the products, the table values of
cycles 1 to 3 and the path sums are held in registers declared in the
generate block of their own gate (``stored_real``, ``stored_imag``,
``stored_value`` and ``stored_path``), which drive the arrays that the rest
of the unit reads. Yosys's ``memory_map`` cannot map an array with several
write clocks, and both the synthesis script and sign-off's RTL reader map
every register array with it.

The split changes no gate of the synthesized netlist's function. ``make
equiv_frozen`` synthesizes the frozen RTL (69b3a9b) from its own archive
under ``build/`` and runs ``scripts/equiv_netlists.sh`` on the two netlists.
The script cuts every flop into a state input and a next-state output,
renames the frozen netlist's flops by
``tests/cases/equiv_frozen/names.txt``, turns each clock gate into the load
enable of its flops, cuts the SRAMs out, and has ABC's ``cec`` compare the
outputs, the SRAM inputs and the next states. Because the proof holds in
every state, the two netlists behave alike from any common start. The map
also gives the frozen flow's flattened array bits the element and bit names
that synthesis now uses (``u_trl.c_one[7]`` is ``u_trl.c_one[15][7]``). On
the RTL of 990ba86 it paired 14,706 flops and proved all 15,167 outputs
equal in 157 s after the two syntheses (14 s of it in ``cec``), 6 min 55 s
for the target from an empty ``build/``. It fails when one NAND gate of the
new netlist is made a NOR, or when two names of the map are swapped. With
the element and bit names it paired the same 14,706 flops and proved the
15,167 outputs in 117 s after the two syntheses (29 s in ``cec``), and it
fails when the four lines of ``u_bmp.entry_low_carry`` are left out of the
map, since the frozen flow numbered that array's bits from the last element.

The assertions ``copy_reaches_phase`` and ``phase_held_between_steps``
check that the phases which the lookups of a step read are those written by
the survivor copy of the step before, and ``first_lookup_from_filter`` and
``later_lookup_from_phase`` check the lookup inputs. Together they make sure
that the loop never uses a phase older than the previous slot. With a one-step
delay inserted between the survivor copy and the phase registers,
``copy_reaches_phase`` fails at the first step.

Models
~~~~~~

``model.bmp.correlations(y_list, table_words)`` takes the entries of
``model.mf.matched_filter`` and the 256-word table image and returns 16
(re, im) per symbol (``correlate`` is the same function).
``model.trl.trellis(c_list, table_words)`` takes those lists for symbols 64
on and returns (survivor_words, best_states), one each per step.
``model.trl.default_loop_gains()`` gives word 0xC1 for ``model.tables``.

Unit tests
~~~~~~~~~~

``tests/unit/bmp/run.sh`` and ``tests/unit/trl/run.sh`` write the vectors
with their ``gen_vectors.py`` and run the benches under Verilator with
assertions on. Slots have random gaps. bmp words arrive in a random cycle
after the last slot start, up to the cycle before the next start, and now
and then a slot has none. trl results arrive in cycle 2 or earlier in a gap, and now
and then a slot has no step. Every C value, survivor word, best state and
flag is compared with the model, together with the output cycle (10 and 15
cycles after the slot start), and bmp must leave ``out_c`` unchanged
between strobes.

.. list-table::
   :header-rows: 1

   * - bench
     - content
     - result
   * - ``tb_bmp``
     - full-range packet, packet of small values cut short, packet of
       medium values, each on a symmetric table of random full-range
       pseudo-symbols, and a full-range packet on the same table with a
       random upper half
     - 650 symbols, 10,400 C values, no mismatch
   * - ``tb_trl``, set a
     - stored tables, default gains: full clean packet (0.2 rad, 1e-3
       cycles per symbol), random packet cut after 400 steps, noisy packet
     - 4,204 steps, no mismatch
   * - ``tb_trl``, set b
     - start word 0x2B, both gains at their largest shift, other bits of
       word 0xC1 set: random, noisy and random packets
     - 1,700 steps, no mismatch
   * - ``tb_multiplier``
     - ``trl_multiplier`` on the Booth digits of every 12-bit operand, times
       every 12-bit multiplicand, against the plain product
     - 16,777,216 pairs, no mismatch

Both benches fail when one expected bit is flipped (``+corrupt``), and
tb_bmp fails on a rounding constant of 511. tb_multiplier fails with 8,388,608
mismatches when the last row takes its negative digit from digit 4. ``tests/unit/trl/sanity.py``
runs the model on clean PAM-model correlations of a full packet with known
symbols, traces back from the best final state and finds no error:

.. list-table::
   :header-rows: 1

   * - phase at symbol 64 (rad)
     - frequency (cycles per symbol)
     - symbol errors
   * - 0
     - 0
     - 0 of 3,104
   * - +0.20
     - +1e-3
     - 0 of 3,104
   * - -0.25
     - -2e-3
     - 0 of 3,104
   * - +0.10
     - +3e-3
     - 0 of 3,104

With the same script, a stream with two steps of corrupted correlations
gives 4 errors and fails. A phase of 0.5 rad at symbol 64 costs the first
five symbols, because the phase states are 0.39 rad apart and the start
state is forced.
