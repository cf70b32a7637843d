Base run 1: first synthesis
===========================

The first synthesis of the full base RTL (``EQ_TAPS`` = 12), with
``make synth``. Yosys reads the RTL with ``read_slang``, keeps the hierarchy
through mapping, maps every multiplier as a Booth multiplier and every adder
as a Han-Carlson prefix tree, and maps gates with ABC for delay at
ss_100C_1v60. The counts below come from ``build/flow/synth/units.txt``,
written by ``flow/unit_report.py`` before the hierarchy is flattened.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - planned cells
   * - ``u_trl``
     - 51,777
     - 3,051
     - 401,526
     - 14,000
   * - ``u_est``
     - 20,591
     - 2,882
     - 195,997
     - 9,000
   * - ``u_bmp``
     - 16,416
     - 1,387
     - 160,304
     - 4,500
   * - ``u_eq``
     - 8,546
     - 1,679
     - 91,181
     - 7,500 at 16 taps
   * - ``u_mf``
     - 8,006
     - 3,830
     - 111,976
     - 2,800
   * - ``u_trb``
     - 1,372
     - 481
     - 18,165
     - 2,000
   * - ``u_pbuf``
     - 924
     - 238
     - 10,162
     - 1,200
   * - ``u_regs``, ``u_ahb``, ``u_seq``, ``u_crg``
     - 849
     - 304
     - 11,812
     - 1,600
   * - ``u_dout``
     - 267
     - 63
     - 2,958
     - 400
   * - total
     - 108,749
     - 13,915
     - 1,004,085
     - 43,000

The netlist has 83 Booth multipliers, 107 clock gates and 13,890 flops
(9,280 plain, 3,691 with enable, 919 with reset or set). At 16 taps the same
script counted 112,060 cells and the equalizer 10,992, so a tap costs about
610 cells against the planned 430.

The design is 2.9 times the 38,000 cells of the statement of work and 2.5
times the plan. The trellis alone is 3.7 times its budget, the branch-metric
precompute 3.6 times and the estimator 2.3 times. The equalizer is already at
its shortest legal length, so the plan's rule (correct the planned size with
the measured breakdown) applies. The size check of sign-off allows 1.5 times
the 76,000 cells of the limits, 114,000, and this netlist is 5% below it.

A first attempt stopped in ``write_verilog`` with a Yosys assertion
(``port.en == State::S1``): ``memory_map`` had left two arrays of ``trl``
(``path``, ``table_value``) as memories, because their elements are written
under different gated clocks. ``read_slang --no-implicit-memories`` now keeps
every array as registers, which is what this design wants, since its
memories are the SRAM macros.
