# Golconda-DEMOD

Golconda-DEMOD is the preamble-aided equalizing demodulator for ARTM CPM
(quaternary 3RC, h = 4/16 and 5/16 alternating) of a single-channel telemetry
ground receiver, on sky130 (sky130_fd_sc_hd) at 83.33 MHz with seven SRAM
macros. For each packet it estimates the channel from the 64-symbol preamble,
solves MMSE taps for a T/2 equalizer, and decides the symbols with a 16-state
reduced trellis that tracks the carrier phase per survivor. Samples come in one
32-bit word per symbol on the west edge, and decisions leave as bytes on the
east edge. Firmware reaches the tables and registers over an AHB-Lite slave on
the 50 MHz fabric clock.

![Routed layout of run base-7](runs/base-7-routing.png)

Run base-7 (the frozen RTL of commit 69b3a9b) after capped detailed
routing: SRAMs in blue, standard-cell density in grey, registers tinted by
unit, the process-monitor keep-out and the channels between macros (buffers
only) in red, and each of sign-off's 50,855 routing violations as a black
pixel. The picture after the clock tree alone is `runs/base-7-placement.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit 69b3a9b: it
passes its testbench bit-exactly against the reference model, and in run
base-7 it meets setup and hold at the slow and fast corners after placement
and after the clock tree, fills the frozen outline to 43.6%, passes the
size check, and routes globally with no overflow. Detailed routing does not
converge on that placement: the router's first two iterations took 39
minutes each and left 305,594 violations, mostly met1 and met2 shorts in the
placed area (placement density 0.60, no layer adjustment at global routing).
The route stage is therefore capped at the router's iteration 1, so that the
base reaches GDS (commit 2a2fc8f, `runs/base-7-routing.rst`).

Two whole runs of `signoff run signoff/demod.toml` have been made of the
routed base. The first took run base-7's routed database without its ECO
stage (finished and streamed directly, in a scratch checkout of 994588d).
The second, in the project's folder with `--record`, took the final layout
that `make handoff` builds (route, ECO stage, fill, GDS). In the second,
lock, design, size, structure (with `ahb_htrans[0]` listed as unread,
8a48249), bench, equiv, gatesim, coverage, mutants, placement, grid, macros,
crossings, corners, power, ir, parasitics, sdc, constrained, exceptions and
goals pass, and it wrote `runs/signoff.csv`, the record that later runs are
compared with. The misses are in `signoff/pending`: routing, drc, lvs and antenna
(the capped router's shorts), slack and electrical (detoured wires; setup
-4.50 ns at ss), clocks (port skew and clock-pin slew), and rtl, whose
reader cannot map five `u_trl` arrays that are written on different gated
clocks.

The ECO stage (`make eco`) on the capped route: on
extracted parasitics it repaired setup from -3.05 ns to -0.27 ns on its
own estimate and hold to +0.05 ns with 325 buffers, but its capped routing
of the changed nets nearly doubled the router's violations (584,284), so its
layout is no cleaner. It and the scratch run base-8 (placement density 0.50
with layer adjustments, which overflowed at global routing above
`u_trb.u_surv1`) are described in `runs/base-7-routing.rst`. The final
revision has not been started. Every figure below names the run and commit that produced it; the README's own
commit is the last one that touched it.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| throughput | 8 cycles a symbol, packets back to back | 8.000 (`bench_symbol_cycles`) | `signoff --only lock,design,bench,coverage,mutants`, f444b46 | met in RTL simulation |
| testbench | self-checking, bit-exact, all runs | 12 of 12 runs pass, 16 of 16 items | whole sign-off run of base-7, 994588d | met |
| coverage | 90% of lines and branches | passes (3 of 3 items) | same | met |
| mutants | 26 of 30, and 14 of 20 in control logic | passes (2 of 2 items) on the default draw; 26 of 30 and 14 of 20 with `--seed 2` (cc877a6) | same | met, the second draw at the bar |
| gate-level simulation | every run on the synthesized and final netlists | passes, 24 of 24 items, on the routed netlist of base-7 | same | met on the capped layout |
| equivalence | synthesized against final netlist | passes, 6 of 6 items, with scan_en = 0 | same | met |
| core clock `clk` | 12.0 ns at ss_100C_1v60 with OCV, 0.30 ns uncertainty | +0.191 ns after the clock tree (placement parasitics), -0.209 ns on global-route parasitics; sign-off of the capped final layout after the ECO stage: -4.502 ns (895 endpoints), and -3.052 ns (1,005) without the ECO stage | base-7, 69b3a9b | open |
| fabric clock `hclk` | 20.0 ns, 0.60 ns uncertainty | +6.78 ns on the routed layout's extracted parasitics (flow's ECO stage, before repair) | base-7, 69b3a9b | met |
| hold | no miss at any corner | sign-off of the final layout after the ECO stage: -0.079 ns at ss, -0.239 ns at tt, -0.204 ns at ff (1, 12 and 17 endpoints), worst into `u_trb.u_surv2`'s `din0`; without the ECO stage -0.195, -0.154 and -0.091 ns, in `u_trl` | base-7, 69b3a9b | open |
| size | about 38,000 placed cells (the limits allow 114,000 at sign-off) | `signoff` size passes; 111,996 cells, buffers and ties aside (run base-5) | base-7, 994588d | passes |
| utilization | 44% with the base netlist | 43.6% after the clock tree (`make check`) | base-5 to base-7, 69b3a9b | met |
| outline | 1.3:1 with a 300 x 300 um north-east keep-out | frozen at 2,627.06 x 2,020.96 um (5,309,190 um2, 1.30:1), keep-out as placement and met1 to met4 routing blockage, computed from measured growth (1.46 times the synthesized area); `scripts/outline.tcl` on the routed database (1,552,215 um2 of standard cells, fill and decap aside) gives 2,630.07 x 2,023.13 um (5,320,974 um2) for 44%, 3.0 and 2.2 um more than the frozen outline, which that database fills to about 44.2%; the frozen outline was kept, as the two differ by less than a gcell | base-7 routed without ECO, 69b3a9b | fixed |
| scan | full scan, 8 chains | 7 `clk` chains of 2,087 or 2,088 flops, one `hclk` chain of 92, 14,706 flops (`make check`); every chain shifts intact in `scripts/scan_shift_check.sh` on the routed database | base-7 routed without ECO, 69b3a9b | passes |
| reset | no control output unknown after reset (own check) | `make xcheck` passes | 35b37ad | met |
| constraints | both modes, port budgets, bounded crossings | sdc, constrained, exceptions and crossings pass on the routed layout | base-7, 994588d | met |
| clock tree | skew and insertion per clock (own report); sign-off's port skew 0.5 ns, clock-pin slew 150 ps at tt | `scripts/clock_report.tcl` on the final layout's extracted parasitics: `clk` 5.08 to 6.81 ns insertion, 1.730 ns skew at ss (0.657 ns at ff), all of it inside `u_trl`; `hclk` 0.021 ns; SRAM clock pins 0.04 to 0.09 ns later than the flops beside them at ss, and `u_trb.u_surv2`'s 0.666 ns later; sign-off: port skew 0.711 ns, clock-pin slew 408 ps at tt (375 pins over) | base-7 final layout, 69b3a9b | open |
| routing | signals on met1 to met4, clean | global route with no overflow; detailed route capped at iteration 1 with 305,594 router violations, 584,284 after the ECO stage's reroute; sign-off's routing check: 46,712 on the final layout (50,855 without the ECO stage); 692 nets over an antenna ratio; lvs: 2,817 shorts, every other item passing; drc: 62,604 markers in 20 rules on the final layout (42,253 in 14 without the ECO stage) | base-7, 69b3a9b | open |
| IR drop | 3% per rail, 4 mW per SRAM | ir passes (static, 80 and 78 feed points); an estimate, since the SRAMs' power is only what their typical Liberty states | base-7, 994588d | met as an estimate |
| final revision | same outline and pins, within 48% | not started | | open |

The RTL was frozen at 69b3a9b after the size check of run base-4 (RTL
35b37ad) failed with 120,960 cells; 69b3a9b takes about 9,700 cells out of the
trellis. The outline (`die_size` in `flow/settings.tcl`) is the one that a
growth of 1.46 gives for this RTL's synthesized area: 1.39 measured after
placement in the CI run of 2d9fc14, plus 4.5% for the clock tree and 0.9% for
the antenna diodes measured in base-4. Base-5 measured 1.47 after the clock
tree (1,531,066 um2 of cells, taps and tree for 1,041,571 um2 synthesized).

Every open sign-off item stands in `signoff/pending` with its figure and
cause. The SRAMs have a typical-only Liberty model, so every timing figure
through them is an estimate.

The synthesized design is 2.9 times the planned 38,000 cells. The equalizer
is already at its shortest legal length (`EQ_TAPS` = 12). The trellis is the
largest unit, with its 32 hand-written 12 x 12 Booth multipliers and the
operand registers that closed its timing. The breakdowns by unit are in
`runs/`.

Known weaknesses: detailed routing does not converge on the base's
placement, so the routed base is capped and carries 305,594 router
violations (`runs/base-7-routing.rst`); a lower placement density with layer
adjustments (base-8, scratch) still overflowed at global routing above
`u_trb.u_surv1`. The `clk` tree has 1.3 to 1.9 ns of skew at the slow
corner (runs base-5 to base-7), all inside `u_trl`, since the branches
behind the trellis clock gates are not balanced against the ungated ones;
this is also where the hold misses lie. The `clk` port's slew is 1.79 ns
at ss against 0.5 ns on the routed layout, on the long wire from the pin to
the tree's root. The SRAMs' `dout0` pins drive up to
95 fF against their 27.56 fF limit. The whole sign-off run of the routed base
was made in a scratch checkout outside the project's folder, so its lock
check had nothing to compare; `signoff run --only lock,structure` in the
project's folder passes. Its GDS had lost the SRAMs' LEF (fixed in 00c897b),
so its lvs and drc figures for the macros are not the layout's. The ECO
stage (`flow/eco.tcl`) has run only on the capped layout, where its
incremental global route took 33 minutes. Synthesis counts `flow/settings.tcl`
among its inputs, so every floorplan setting re-synthesizes: a `make
clock_report` after later floorplan settings ran synthesis again,
and its netlist was not byte-equal to the one that run base-7 placed (the
difference was not examined). Of the four mutants of the default draw
that pass every bench run, sign-off's mutants check proves three equivalent
since the RTL of 990ba86 (est.sv lines 398 and 432, regs.sv line 106). The
fourth (est.sv line 965, the accumulator's load enable) stays a survivor,
which `tb/README.rst` argues changes no output, so no test can catch it;
that argument was only tried with random stimulus, not proved. The bench's
twelve runs took 74 to 96 s together on a loaded machine, against 40 s, and
`make place` takes 49 minutes, so CI takes about an hour against the aim of
20 minutes.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `demod` |
| `tb/` | top-level testbench `demod_tb`, simulation views of the kit's SRAM and clock-gate cells |
| `model/` | Python reference model: signal, PAM tables, floating-point receiver, bit-exact chain |
| `tests/cases/` | test cases written by `scripts/make_cases.py` from the model |
| `tests/unit/` | unit benches of every datapath and bus unit against the model |
| `tests/model/` | self-tests of the model |
| `constraints/` | SDC by mode, `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit sections, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools come installed on the build machine: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `.ci/run` | the landing test: sign-off of the sources, bench, coverage and mutants, the flow through placement and the clock tree, `signoff run --early`, the floorplan check on the database after the clock tree, the reset check |
| `signoff run signoff/demod.toml --only lock,design,bench --out build/signoff/bench` | the bench and the source checks alone |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make handoff` | on to the clock tree, routing, the ECO stage, fill, the final database, GDS, DEF, netlists, SDC, LEF abstract, and SPEF and Liberty for each corner in `build/flow/final/`; the base (run base-7) has been through routing (capped) and the ECO stage; fill, GDS and the views have run on the routed database without the ECO stage |
| `make signoff` | everything from the sources, then `signoff run signoff/demod.toml` and the own checks, with its log in `build/signoff/make_signoff.log`; started once from an empty `build/` and stopped during global placement once the uncapped router was seen not to converge; not run to its end yet |
| `make check`, `make xcheck`, `make scancheck`, `make clock_report` | the own checks (below) |
| `make equiv_frozen` | synthesizes the frozen RTL (69b3a9b) from its archive in `build/frozen-69b3a9b/` and proves the current synthesized netlist equal to it with `scripts/equiv_netlists.sh` (`doc/units/trl.rst`) |
| `python3 -m tests.model` | the model's self-tests |
| `python3 scripts/make_cases.py` | rewrites `tests/cases/` from the model |
| `sh tests/unit/UNIT/run.sh` | one unit bench (est, eq, mf, bmp, trl, trb, dout, pbuf, bus) |

`build/` is not part of the repository, and every result in it is rebuilt
from committed files.

Own checks beside `signoff`, for the targets that it does not measure:

- `scripts/check_floorplan.tcl` holds the database after the clock tree to
  the floorplan and scan targets (utilization, keep-out, pin sides, macro orientation and
  edge margin, chains, routing layers).
- `scripts/reset_x_check.sh` runs the four-state reset simulation in Icarus.
  Icarus 13 cannot read concurrent assertions, so the check hands it copies
  in which an exact filter blanks them and stops on anything it cannot
  classify.
- `scripts/scan_shift_check.sh` shifts a pattern through every chain of a
  stitched database in Verilator with the kit's cell models.
- `scripts/clock_report.tcl` reports insertion delay and skew per clock.
- `scripts/outline.tcl` computes the outline that gives 44% utilization to
  the cells of a database.

The design is one flat level, so no flat-timing script across a hierarchy is
needed.
