Final revision ECO
==================

The final revision adds the carrier-frequency estimate and the derotator of
the specification's section on the final revision. Its RTL is
``eco/final.patch``, a unified diff against the base sources, so ``rtl/``,
the flow scripts and ``design.json`` stay those of the base and ``make``
still rebuilds the base from them.

``make final_src`` copies ``rtl/``, ``flow/``, ``constraints/`` and
``design.json`` to ``build/final/src``, applies the patch there with
``patch -p1`` and stops on any offset, fuzz or rejected hunk. It then writes
``build/final/design.json``, which names the patched RTL from the project's
root and is the design of ``signoff/demod_final.toml``. ``make final_synth``
runs ``flow/synth.tcl`` inside the copy, into
``build/final/src/build/flow/synth``, and ``make final_unit`` runs the unit
benches below. The patch is made with ``git diff`` in a scratch copy of the
base files.

Changes
-------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/est.sv``
     - With ``CORRECT`` taken at ``start``, the program opens with 768
       window ops and 16 product ops on the existing lanes. The fetches of
       the windows (words 8 to 31 and 40 to 63) come first, the first
       rotated fetch waits for the frequency, and every fetch carries the
       phase of its word. ``FREQUENCY`` loads with ``NOISE``.
   * - ``rtl/est_angle.sv``, ``rtl/est_cordic.sv``, ``rtl/est_cordic_add.sv``
     - normalization of P at stage P of the last product op, then one
       CORDIC step a cycle; the angle is the estimator's frequency register
   * - ``rtl/pbuf.sv``
     - the derotator after the bank select, the equalizer's frequency and
       phase, read data three cycles after the grant, no estimator grant in
       the cycle of an equalizer read
   * - ``rtl/nco.sv``, ``rtl/nco_table.sv``, ``rtl/nco_rotate.sv``
     - the shared derotator: phases in the grant cycle, table in the next,
       products of the bank data into carry-save registers in the third,
       carry, rounding and saturation in the fourth
   * - ``rtl/regs.sv``, ``rtl/ahb.sv``, ``rtl/demod.sv``
     - ``CFO_CTRL`` and ``FREQUENCY``, ``ID`` 0x444D0002, the map up to
       0x02C, and the wiring

The cycles seen at the ports and registers are those of the specification.
Three things inside differ from the pipeline tables of the unit section, with
the same cycle counts. The derotator registers the products in carry-save
form at the end of cycle 2 and resolves, rounds and saturates in cycle 3,
into ``rd_data`` and ``eq_word``. Each reader keeps the phase of its next word
as a running sum (2F a word) instead of a product of F and the word index,
and an assertion holds it to the product at every read. The frequency step
loads the estimator's frequency at the end of cycle 811 and the phases of
words 7 and 8 at the end of cycle 812 (cycle 0 at ``start``, buffer busy in
cycles 0 and 4 of 8), so the first rotated word is requested in cycle 813 as
the specification states.

Unit benches
------------

Each bench builds with Verilator 5.046 against ``build/final/src/rtl`` and
compares bit for bit with the reference model, whose vectors its
``gen_vectors.py`` writes into the build folder.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
     - result with ``eco/unit/run.sh``
   * - ``angle``
     - ``est_angle`` on 24,265 sums P: 40 of the signal model, corners,
       random sizes and sums with one part of a few LSB, against
       ``est.normalize`` and ``est.arctangent``, with the 17-cycle latency
       and a clear in mid-step
     - pass
   * - ``nco``
     - ``nco`` on 47,312 words, one a cycle or with idle cycles, for both
       readers: signal words with their offset, random words, frequencies
       and indexes, full-scale samples at every table point, frequency zero;
       against ``nco.rotate_word``
     - pass
   * - ``pbuf``
     - ``pbuf`` with ``seq`` and an estimator stand-in: three packets back
       to back at three frequencies, every equalizer word (9,366) in slot
       cycle 4 against ``nco.rotate_words``, 196 of them read while the
       estimator holds the next packet's frequency, and every estimator
       read (486) three cycles after its grant
     - pass
   * - ``est``
     - ``est`` at 12, 16 and 24 taps, 13 runs each with ``CORRECT`` set or
       clear, offsets from -6e-3 to +9e-3, grant patterns of the base bench
       and four aborts (second window, product ops, arctangent, first
       rotated fetch): taps, ``NOISE``, ``EST_CYCLES``, ``FREQUENCY``, and the
       frequency and phase of every read, against ``est.estimate``
     - pass
   * - ``bus``
     - ``ahb``, ``regs`` and ``crg`` with the final program of
       ``tests/unit/bus/gen_vectors.py --revision final``
       (``tests/unit/bus/run.sh --revision final``), five seeds with the
       wrapper synchronizers and five with the bench model that misses late
       changes
     - pass, 10 of 10 runs

``eco/unit/run.sh --corrupt`` spoils one expected value of each bench and
all six builds and the ten bus runs fail. Broken copies of the RTL fail as
well (``--rtl DIR --only NAME``): the normalization's zero test on the sum instead of the
normalized part (244 of 24,265 angles wrong), the derotator without its
rounding half, a phase step of F instead of 2F in ``pbuf`` (its phase
assertion), the equalizer reader without the estimator's frequency (words
64 on differ), and fetches that ignore the frequency hold in ``est`` (reads
with frequency zero, then the ``frequency_load`` assertion).

Top-level testbench
-------------------

The twelve runs of the bench in ``build/final/design.json`` (the base's
``tb/demod_tb.sv``, Verilator 5.046, ``+period_ns=12.0``) were played on the
patched RTL of e12bc07, where ``CORRECT`` stays clear. Every byte, ``NOISE``
value and counter matched, the workload run printed ``FIGURE symbol_cycles
8.000``, and no assertion of the RTL fired. Each run still ends in ``BENCH
FAIL``, and every failure is one of the two readings that the specification
changes: ``ID`` reads 0x444D0002, and 0x028 answers OKAY instead of ERROR.

.. list-table::
   :header-rows: 1

   * - run
     - failures
     - all of them
   * - ``workload``, ``stall``, ``silence``, ``gap``, ``framing``,
       ``cut_stall``, ``disable``
     - 1 each
     - ``ID`` at the start
   * - ``core_reset``, ``fabric_reset``, ``both_resets`` (seeds 3 and 8)
     - 24, 17, 16, 16
     - ``ID`` reads after and under the resets
   * - ``registers``
     - 7
     - 5 ``ID`` reads, a read and a write of 0x028

The four-state reset check (``scripts/reset_x_check.sh`` on a copy holding
the patched RTL and its design.json) passes. The top-level ``cfo_`` cases
run in the final revision's bench (``signoff/demod_final.toml``, tb/README.rst).
Shift mode, coverage, mutants and gate-level simulation of the final
revision have not been run.
