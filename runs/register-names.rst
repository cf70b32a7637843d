Register names of the synthesized arrays
========================================

Sign-off's ``rtl`` check on the routed base layout of the current RTL failed
its ``registers`` item, and the same check on the floorplan database of a
synthesis of 309ac63 gave the same figures::

    fail registers: 1795 of 13697 registers' next states differ from the RTL:
        u_bmp.entry_low_carry[0], u_bmp.entry_low_carry[1], ...
    note: 1329 registers of the RTL have no partner: u_trl.c_one[15][11], ...
    note: 1328 registers of the final netlist have no partner: u_bmp.staged_direct[0], ...

The check reads the RTL with implicit memories and maps every register array
word by word, so it names a flop after its element and bit
(``u_trl.c_one[15][11]``). ``flow/synth.tcl`` read the RTL with
``--no-implicit-memories``, which flattens each array into one vector with
element 0 in the top bits, and named the flop after its bit of that vector
(``u_trl.c_one[7]``). Eight arrays could not be paired at all, and their fan-out
(``u_bmp.out_c``, ``u_trl.g_copy[].even_theta``, ``u_trl.g_multiply[].stored_real``)
then differed. Arrays of one-bit words paired under equal names that meant
different elements (``u_bmp.entry_low_carry[0]`` was element 3), so they differed
as well.

Synthesis now reads the arrays as memories and maps them to flops right after
``proc``, before any memory pass can merge or widen their words, and stops if a
memory is left. A first try that only dropped ``--no-implicit-memories`` and
left ``memory_map`` in its place after ``synth -run :fine`` still failed
(1,323 of 14,885 registers), because ``memory_share`` had widened some arrays
to two words a row (``u_trl.c_one[0][23]``) and ``memory_dff`` had moved 12
address registers of ``u_est`` into read ports, where they lost their names.
The split of 990ba86 by write clock is what lets ``memory_map`` take every
array. The RTL is unchanged.

All figures are from the base RTL of 309ac63. The check was run with
``signoff run signoff/demod.toml --only rtl -D layout=build/flow/1_floorplan``
on the floorplan database of each synthesis, whose netlist is the synthesized
one. With the new synthesis it also passes on the database after scan
insertion (``-D layout=build/flow/2_scan``), where every flop keeps its name.

.. list-table::
   :header-rows: 1

   * - figure
     - flattened arrays
     - arrays mapped by element
   * - ``rtl`` registers
     - 1,795 of 13,697 differ (fail)
     - 14,649 of 14,823 proved, 174 on random cycles (pass)
   * - unpaired registers, RTL and netlist
     - 1,329 and 1,328
     - none
   * - ``rtl`` random runs
     - not run
     - 0 differences in 64 runs of 20,000 cycles
   * - cells (``flow/unit_report.py``)
     - 111,765
     - 112,546
   * - flat netlist cells, with buffers and ties
     - 115,533
     - 116,314
   * - ``logic_cells`` of ``signoff --only size`` (bar 114,000)
     - 111,589
     - 112,370
   * - standard-cell area (um2)
     - 1,041,191
     - 1,041,732
   * - flops
     - 14,706
     - 14,706
   * - final revision cells (``make final_synth``)
     - 119,207
     - 119,789
   * - final revision ``logic_cells`` (bar 123,000)
     - 119,028
     - 119,610

By unit, ``u_est`` has 1,133 more cells and ``u_trl`` 359 fewer. The module
``est`` itself holds 1,427 more ``nand2_1`` and 480 fewer ``mux2_1`` at the same
area (219,050 against 219,074 um2 for the unit). Which of its arrays ABC maps
differently was not traced.

``make equiv_frozen`` proves the new netlist equal to the frozen one (14,706
flops, 15,167 outputs), with ``scripts/frozen_names.py`` giving the frozen
netlist's flattened bits their element and bit names. No layout has been built
from this synthesis yet, so the ``demod:rtl`` row stays open for the routed
layouts, which were all synthesized before it.
