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

![Placement of run base-2](runs/base-2-placement.png)

Placement of run base-2 (RTL of commit 99d7c1f): SRAMs in blue, standard-cell
density in grey, registers tinted by unit, the process-monitor keep-out in red.

## Status

The design is **not signed off**. The base RTL is complete at full size and
passes its testbench bit-exactly against the reference model. The netlist has
been placed twice at the real clock, and setup at the slow corner is still
about 4 ns short. Nothing has been routed yet, and the final revision has not been
started. The figures below come from the runs and commits named in the table.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| throughput | 8 cycles a symbol, packets back to back | 8.000 (`bench_symbol_cycles`) | `signoff --only lock,design,bench`, 117139f | met in RTL simulation |
| testbench | self-checking, bit-exact, all runs | 12 of 12 runs pass, 16 of 16 items | same | met |
| core clock `clk` | 12.0 ns at ss_100C_1v60 with OCV, 0.30 ns uncertainty | WNS -3.961 ns, TNS -2,427 ns after placement | base-2, 99d7c1f | open |
| fabric clock `hclk` | 20.0 ns, 0.60 ns uncertainty | WNS +7.098 ns after placement | base-2, 99d7c1f | not yet signed off |
| hold | 50 ps at ff | +0.124 ns after placement, ideal clocks | base-2, 99d7c1f | not yet signed off |
| size | about 38,000 placed cells | 94,900 cells after synthesis at 12 taps (108,749 in base-1) | base-2, 99d7c1f | open, see below |
| utilization | 44% with the base netlist | 43.1% after placement | base-2, 99d7c1f | outline to be fixed at RTL freeze |
| outline | 1.3:1 with a 300 x 300 um north-east keep-out | 2,528.16 x 1,944.80 um, keep-out as placement and met1 to met4 routing blockage | base-2, 99d7c1f | provisional |
| scan | full scan, 8 chains | 7 `clk` chains of 1,767 or 1,768 flops, one `hclk` chain of 92; shift not simulated | base-2, 99d7c1f | stitched, not yet tested |
| constraints | both modes, port budgets, bounded crossings | `signoff run --early` on the placed database: lock, placement (taps), sdc, constrained, exceptions pass | base-1, 8cdeda0 | passes early |
| routing | signals on met1 to met4 | not routed | | open |
| IR drop | 3% per rail, 4 mW per SRAM | not analyzed | | open |
| final revision | same outline and pins, within 48% | not started | | open |

Every open sign-off item stands in `signoff/pending` with its figure and
cause. The SRAMs have a typical-only Liberty model, so every timing figure
through them is an estimate.

The synthesized design is 2.5 times the planned 38,000 cells. The equalizer
is already at its shortest legal length (`EQ_TAPS` = 12). The trellis is the
largest unit at 45,642 cells: its 32 shared 12 x 12 multipliers alone are
about 15,000, above its whole budget of 14,000. The first synthesis counted
108,749 cells. The branch metrics and the table cache have since used the
conjugate symmetry of the pseudo-symbols, and the trellis was restructured,
which gave 94,900 in run base-2. The breakdowns by unit are in `runs/`.

The worst setup paths of both placements are in the trellis, and their RTL
fixes are described in `runs/base-2-placement.rst`.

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
| `.ci/run` | the landing test: sign-off of the sources and the bench, the flow through placement, `signoff run --early`, the floorplan check |
| `signoff run signoff/demod.toml --only lock,design,bench --out build/signoff/bench` | the bench and the source checks alone |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `python3 -m tests.model` | the model's self-tests |
| `python3 scripts/make_cases.py` | rewrites `tests/cases/` from the model |
| `sh tests/unit/UNIT/run.sh` | one unit bench (est, eq, mf, bmp, trl, trb, dout, pbuf, bus) |

`build/` is not part of the repository, and every result in it is rebuilt
from committed files. The routing, sign-off and hand-off targets of the
Makefile are not written yet.

Own checks beside `signoff`: `scripts/check_floorplan.tcl` holds the placed
database to the floorplan and scan targets, and `scripts/reset_x_check.sh`
runs the four-state reset simulation in Icarus. The reset check cannot read
the RTL's concurrent assertions in Icarus 13 and fails for that reason, as
`signoff/pending` records. The scan shift simulation is not written yet.
