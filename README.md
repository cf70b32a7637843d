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

![Placement of run base-4](runs/base-4-placement.png)

Placement of run base-4 (RTL of commit 35b37ad): SRAMs in blue, standard-cell
density in grey, registers tinted by unit, the process-monitor keep-out in red.

## Status

The design is **not signed off**. The base RTL is complete at full size,
passes its testbench bit-exactly against the reference model, and meets setup
and hold at the slow and fast corners after placement and after the clock
tree (run base-4). Its global route has almost no overflow, but the routing
stage did not finish, so there is no routed database and no whole
`signoff run` yet. The detailed-route, fill, GDS and view stages and
`make signoff` are written but have not run end to end. The final revision has not been started. Every figure below
names the run and commit that produced it.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| throughput | 8 cycles a symbol, packets back to back | 8.000 (`bench_symbol_cycles`) | `signoff --only lock,design,bench,coverage,mutants`, f444b46 | met in RTL simulation |
| testbench | self-checking, bit-exact, all runs | 12 of 12 runs pass, 16 of 16 items | same | met |
| coverage | 90% of lines and branches | passes (3 of 3 items) | same | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 on the default draw; 26 of 30 and 14 of 20 with `--seed 2` | `signoff --only mutants`, cc877a6 (merged in 7d854e5) | met, the second draw at the bar |
| gate-level simulation | every run on the synthesized netlist | all runs pass on the synthesized netlist from four starts; no routed netlist yet | `signoff --only gatesim`, 35b37ad | open |
| core clock `clk` | 12.0 ns at ss_100C_1v60 with OCV, 0.30 ns uncertainty | WNS +0.344 ns after placement (ideal clocks), +0.027 ns after the clock tree (propagated, placement parasitics) | base-4, 35b37ad | met before routing |
| fabric clock `hclk` | 20.0 ns, 0.60 ns uncertainty | WNS +6.992 ns after the clock tree | base-4, 35b37ad | met before routing |
| hold | 50 ps at ff | +0.043 ns on `clk` (margin counted), +0.099 ns on `hclk` after the clock tree | base-4, 35b37ad | met before routing |
| size | about 38,000 placed cells (the limits allow 114,000 at sign-off) | 121,338 cells after synthesis at 12 taps; `signoff --only size` on the placed database counts 120,960, buffers and ties aside. The trellis change of 69b3a9b brings synthesis to about 112,000 (not yet placed) | base-4, 35b37ad | fails in base-4 |
| utilization | 44% with the base netlist | 40.5% after placement in the provisional outline | base-4, 35b37ad | open, the outline is fixed at RTL freeze |
| outline | 1.3:1 with a 300 x 300 um north-east keep-out | provisional 2,746.66 x 2,113.44 um, keep-out as placement and met1 to met4 routing blockage; 2,710.32 x 2,086.24 um (die_area_um2 5,654,378) was computed for 35b37ad and withdrawn with its freeze | base-4, 35b37ad | open |
| scan | full scan, 8 chains | 7 `clk` chains of 2,268 or 2,269 flops, one `hclk` chain of 92; every chain shifts intact in `scripts/scan_shift_check.sh` on the placed database | base-4, 35b37ad | passes on the placed database |
| reset | no control output unknown after reset (own check) | `make xcheck` passes | 35b37ad | met |
| constraints | both modes, port budgets, bounded crossings | `signoff run --early` on the placed database: lock, placement (taps), sdc, constrained, exceptions pass | base-4, 35b37ad | passes early |
| clock tree | skew and insertion per clock (own report) | `clk` 3.43 to 5.12 ns insertion, 1.69 ns skew at ss; `hclk` 0.005 ns skew | base-4, 35b37ad | skew to be reduced |
| routing | signals on met1 to met4 | global route on met1 to met4: one wire of overflow in 4 gcells at macro edges, setup -0.592 ns on its parasitics; the stage did not finish (see `runs/base-4-placement.rst`) | base-4, 35b37ad | open |
| IR drop | 3% per rail, 4 mW per SRAM | not analyzed | | open |
| final revision | same outline and pins, within 48% | not started | | open |

The RTL is not frozen yet. It was frozen at 35b37ad, with an outline of
2,710.32 x 2,086.24 um computed from base-4's cells after the clock tree
(`scripts/outline.tcl`), until the size check on the same run failed. Commit
69b3a9b then took about 9,700 cells out of the trellis, with that report as
its reason. It passes the trellis unit bench and the top-level testbench
(16 of 16 items, `bench_symbol_cycles` 8.000) but has not been placed, so
every layout figure in the table is from 35b37ad. The freeze and its outline
follow from the routed area of this RTL.

Every open sign-off item stands in `signoff/pending` with its figure and
cause. The SRAMs have a typical-only Liberty model, so every timing figure
through them is an estimate.

The synthesized design is 2.9 times the planned 38,000 cells. The equalizer
is already at its shortest legal length (`EQ_TAPS` = 12). The trellis is the
largest unit, 72,431 cells in base-4 and about 62,700 after 69b3a9b, with its
32 hand-written 12 x 12 Booth multipliers and the operand registers that
closed its timing. The breakdowns by unit are in `runs/`. Run base-2's 94,900
cells passed the size check, and base-4's trellis timing fixes took the
design 7,000 cells over its bound, which 69b3a9b should recover with about
2,000 cells to spare, an estimate from synthesis.

Known weaknesses: the `clk` tree has 1.69 ns of skew at the slow corner, since
the branches behind the trellis clock gates are not balanced against the
ungated ones; the `clk` port's slew is 1.03 ns against the 0.5 ns limit on
the long wire to the tree's root, and about 20 pins inside the trellis adders
keep slews of 0.6 to 1.0 ns after the clock stage's repair (small drivers such
as `o21ai_0` that repair did not resize); global routing leaves one wire of overflow in about 20
gcells along the top edge of `u_mf.u_table`, which the route stage lets
through to the detailed router; the placed database has 73 pins over the
slew limit before the clock stage repairs them; four mutants of the default
draw survive (est.sv lines 398, 432 and 965, regs.sv line 106), which
`tb/README.rst` argues change no output, one of them proved by Yosys and the
others only argued and tried with random stimulus; the bench's twelve runs
took 74 to 92 s together on a loaded machine, against 40 s; and `make place` takes 102
minutes, so CI takes about two hours against the aim of 20 minutes.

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
| `.ci/run` | the landing test: sign-off of the sources, bench, coverage and mutants, the flow through placement, `signoff run --early`, the floorplan check, the reset check |
| `signoff run signoff/demod.toml --only lock,design,bench --out build/signoff/bench` | the bench and the source checks alone |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make handoff` | on to the clock tree, routing, fill, the final database, GDS, DEF, netlists, SDC, LEF abstract, and SPEF and Liberty for each corner in `build/flow/final/`; run so far through the clock tree and into global routing |
| `make signoff` | everything from the sources, then `signoff run signoff/demod.toml` and the own checks, with its log in `build/signoff/make_signoff.log`; not run yet |
| `make check`, `make xcheck`, `make scancheck`, `make clock_report` | the own checks (below) |
| `python3 -m tests.model` | the model's self-tests |
| `python3 scripts/make_cases.py` | rewrites `tests/cases/` from the model |
| `sh tests/unit/UNIT/run.sh` | one unit bench (est, eq, mf, bmp, trl, trb, dout, pbuf, bus) |

`build/` is not part of the repository, and every result in it is rebuilt
from committed files.

Own checks beside `signoff`, for the targets that it does not measure:

- `scripts/check_floorplan.tcl` holds the placed database to the floorplan
  and scan targets (utilization, keep-out, pin sides, macro orientation and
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
