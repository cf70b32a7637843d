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

![Final revision with its clock tree, run final-2](runs/final-2-clock-tree.png)

The final revision in the base's outline after its clock tree (run final-2,
not routed): SRAMs in blue, standard-cell density in grey, registers tinted
by unit, the process-monitor keep-out in the north-east corner and the
channels between macros in red. The base's routed picture of the capped
run base-7 is `runs/base-7-routing.png`.

## Status

The design is **not signed off**. No `make signoff` from an empty build has
run to its end, and the last whole `signoff run signoff/demod.toml` is still
that of base-7's capped layout (1a4b380), whose misses stand in
`signoff/pending`. What stands:

- Base RTL: frozen at 69b3a9b, with one change since (990ba86, each clock's
  part of five `u_trl` arrays as an array of its own), which `make
  equiv_frozen` proves equal to the frozen netlist. The bench, coverage and
  mutants checks pass (run at ee6e0a0: 16 of 16 bench items, 3 of 3 and 2 of 2).
- Base layout: run base-12 (scratch, RTL of 990ba86, flow of becdf23 from
  base-11's placement and clock tree) routes globally with no overflow
  (45.4% usage, 5.5 minutes) and its detailed route converges with no
  violation after the router's iteration 28 (3 hours 11 minutes at 8
  threads, 7.95 m of wire); 188 nets then broke an antenna ratio, 47 after
  the first antenna round (which converged again after 22 iterations), and
  the second round was routing again at this commit. Setup on global-route
  parasitics is -0.146 ns before antenna repair and -0.997 ns after it
  (20,424 diodes on 2,919 nets); the worst path then runs through a `buf_2`
  that drives 278 fF, which is the ECO stage's to repair.
- Base clock tree: within every budget on base-11's placement (`clk` skew
  0.386 ns at ss and 0.158 ns at ff, 49 hold buffers, 44.0% utilization with
  the tree), with placement parasitics; not yet judged on a routed database.
- Final revision: run final-2 took it from an empty build through placement
  and its clock tree in the base's outline (`make final_flow`): 119,207
  synthesized cells, setup +0.444 ns and hold +0.033 ns after the tree,
  46.0% utilization with the tree (within 48%), and 0 moved pins, with die,
  core, rows, blockages, obstructions, macros and every pin shape equal to
  base-11's (`scripts/compare_outline.py`). Its clock tree misses the `clk`
  skew budget (0.559 ns at ss and 0.237 ns at ff against 0.50 and 0.18)
  after five trials (`runs/final-2-layout.rst`), so the flow stops there;
  its tree's database, routed globally outside the flow, has no overflow
  (48.3% usage against the base's 45.4%). Its bench passes 16 of 16 items
  with `cfo_window` now run, and the equalizer input monitor (`make
  final_eq_check`) covers review finding 19.
- Hand-off: `make handoff` writes GDS, LEF abstract, netlists, SPEF and
  Liberty at ss, tt and ff (each corner in a session of its own, the timing
  views from the functional constraints without `set_driving_cell`) and the
  SDC of both modes; `doc/integration.rst` gives pins, clocks, resets, port
  budgets, the supply feed points, the keep-out and the SRAM caveat. The
  views of the current RTL are not built yet, since no converged route has
  reached the finish stage; the typical corner's script ran on base-7's
  final database. `make signoff` builds both revisions, runs `signoff run`
  on both configurations and runs the own checks of both.
- Flow and CI: scan stitching moves cells that global placement's repair left
  over the keep-out (641410a), which failed CI's floorplan check on the
  stitched database. Global placement without timing (trial gp-fast) would
  save 47 minutes but overflowed global routing, so CI stays at about an
  hour against its 20-minute aim.

Every figure below names the run and commit that produced it; the README's
own commit is the last one that touched it.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| throughput | 8 cycles a symbol, packets back to back | 8.000 (`bench_symbol_cycles`) for the base; 8.000 for the final revision's workload with the correction on | `signoff --only lock,design,bench,coverage,mutants` at ee6e0a0; `signoff/demod_final.toml --only lock,design,bench` at 04e8009 | met in RTL simulation |
| testbench | self-checking, bit-exact, all runs | base: 12 of 12 runs pass, 16 of 16 items; final revision: its 12 runs pass (`cfo_window` after `cfo_zero` in one of them), 16 of 16 items; equalizer input monitor passes the 9 `cfo_` runs | `--only lock,design,bench` of both configurations and `make final_eq_check` at 04e8009 | met in RTL simulation |
| coverage | 90% of lines and branches | passes (3 of 3 items) | `--only ...,coverage,mutants` at ee6e0a0 | met |
| mutants | 85% of all, 70% in control logic | passes: all 30 of 30 caught (2 more proved equivalent), control 19 of 20 caught (1 more proved equivalent); one survivor, est.sv line 965, argued in `tb/README.rst` to change no output and tried with random stimulus, not proved | `--only ...,coverage,mutants` at ee6e0a0 | met |
| gate-level simulation | every run on the synthesized and final netlists | passes, 24 of 24 items, on the routed netlist of base-7 | whole sign-off run of base-7, 994588d | met on the capped layout |
| equivalence | synthesized against final netlist | passes, 6 of 6 items, with scan_en = 0; `make equiv_frozen` proves 990ba86's synthesized netlist equal to the frozen RTL's | base-7, 994588d; equiv_frozen at 3e10c8e | met |
| core clock `clk` | 12.0 ns at ss_100C_1v60 with OCV, 0.30 ns uncertainty | base-11/base-12: +0.030 ns after the clock tree (placement parasitics), -0.146 ns on global-route parasitics and -0.997 ns after antenna repair there, before the ECO stage; sign-off of base-7's capped final layout after its ECO stage: -4.502 ns (895 endpoints) | base-11 and base-12, becdf23; base-7, 69b3a9b | open |
| fabric clock `hclk` | 20.0 ns, 0.60 ns uncertainty | +6.78 ns on the routed layout's extracted parasitics (flow's ECO stage, before repair) | base-7, 69b3a9b | met |
| hold | no miss at any corner | sign-off of the final layout after the ECO stage: -0.079 ns at ss, -0.239 ns at tt, -0.204 ns at ff (1, 12 and 17 endpoints), worst into `u_trb.u_surv2`'s `din0`; without the ECO stage -0.195, -0.154 and -0.091 ns, in `u_trl` | base-7, 69b3a9b | open |
| size | about 38,000 placed cells (the limits allow 114,000 at sign-off) | `signoff` size passes; 111,996 cells, buffers and ties aside (run base-5) | base-7, 994588d | passes |
| utilization | 44% with the base netlist | 44.0% after the clock tree (`make check`'s script on base-11's tree) | base-11, becdf23 | met |
| outline | 1.3:1 with a 300 x 300 um north-east keep-out | frozen at 2,627.06 x 2,020.96 um (5,309,190 um2, 1.30:1), keep-out as placement and met1 to met4 routing blockage, computed from measured growth (1.46 times the synthesized area); `scripts/outline.tcl` on the routed database (1,552,215 um2 of standard cells, fill and decap aside) gives 2,630.07 x 2,023.13 um (5,320,974 um2) for 44%, 3.0 and 2.2 um more than the frozen outline, which that database fills to about 44.2%; the frozen outline was kept, as the two differ by less than a gcell | base-7 routed without ECO, 69b3a9b | fixed |
| scan | full scan, 8 chains | 7 `clk` chains of 2,087 or 2,088 flops, one `hclk` chain of 92, 14,706 flops (`make check`); every chain shifts intact in `scripts/scan_shift_check.sh` on the routed database | base-7 routed without ECO, 69b3a9b | passes |
| reset | no control output unknown after reset (own check) | `make xcheck` passes | 35b37ad | met |
| constraints | both modes, port budgets, bounded crossings | sdc, constrained, exceptions and crossings pass on the routed layout | base-7, 994588d | met |
| clock tree | skew and insertion per clock (own report); sign-off's port skew 0.5 ns, clock-pin slew 150 ps at tt | base: `clk` skew 0.386 ns at ss and 0.158 ns at ff against budgets of 0.50 and 0.18, latest register 2.899 ns at ss, with placement parasitics (base-11, becdf23); final revision: 0.559 and 0.237 ns, budgets missed after five trials (final-2, 5268fc4); base-7's routed tree, the last that sign-off judged, missed with 1.73 ns of skew | base-11; final-2; base-7 | open |
| routing | signals on met1 to met4, clean | base-12 (scratch, RTL of 990ba86, reworked clock tree, before its antenna rounds and the ECO stage): global route with no overflow (45.4% usage), detailed route converged with 0 router violations after iteration 28 (104,742 after the first); base-7, the last layout that sign-off judged: capped router, 46,712 violations in sign-off's routing check | base-12, becdf23; base-7, 994588d | open |
| IR drop | 3% per rail, 4 mW per SRAM | ir passes (static, 80 and 78 feed points); an estimate, since the SRAMs' power is only what their typical Liberty states | base-7, 994588d | met as an estimate |
| final revision | same outline and pins, within 48% | placed with its clock tree in the base's outline: 46.0% utilization with the tree, 0 moved pins (`scripts/compare_outline.py`), clock tree over its skew budget, not routed | final-2, 5268fc4 | open |

The RTL was frozen at 69b3a9b after the size check of run base-4 (RTL
35b37ad) failed with 120,960 cells; 69b3a9b takes about 9,700 cells out of the
trellis. The outline (`die_size` in `flow/settings/floorplan.tcl`) is the one that a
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

Known weaknesses:

- No routed database of the current RTL has been through the ECO stage and
  a whole sign-off run yet. Base-12 is a scratch run whose flow (becdf23)
  predates this README's commit in its stitching, clock-gate feeds and
  hand-off views only.
  Base-7's layout, the last to go through a whole sign-off run, carries a
  capped router's 305,594 violations (`runs/base-7-routing.rst`).
- Antenna repair at global routing costs base-12 0.85 ns of setup on
  global-route parasitics (-0.146 to -0.997 ns) and about 20,000 diodes, 662
  nets with more than ten each; more than the 0.3 ns that the flow aims to
  lose between the tree and global routing.
- The clock-tree script balances the gated branches against the free ones
  and met its budgets on base-11's placement, but it is sensitive to the
  placement: on the final revision's (final-2) and on a placement without
  timing-driven repair (gp-fast) it missed the `clk` skew budget. In final-2
  the tree builder left an upper branch buffer with 14 loads (296 fF), and
  the latest registers sit behind it. Five trials on the
  final revision, none committed, did not fix it (`runs/final-2-layout.rst`).
- The rtl check fails on the layouts built so far, because their synthesis
  flattened each register array into one vector, whose flops the check
  cannot pair with the RTL's element and bit names (1,795 of 13,697
  registers differ). Synthesis names them by element and bit since 5864181,
  and the check's registers item passes on the floorplan database of that
  synthesis (`runs/register-names.rst`). No layout has been built from it yet.
- The timing-driven repair inside global placement runs on one core and
  takes about 45 of the 50 minutes of placement, so CI took 61 minutes at 8
  threads against the aim of 20; dropping it (trial gp-fast) overflowed
  global routing. Two placements of the same database at the same thread
  count differed slightly (7,364 against 7,361 cells resized in the first
  repair pass).
- The bench's twelve runs take 93 s (base) and 116 s (final revision)
  against 40 s, which slows the gate-level and mutant checks. The final revision's other
  nine base runs are run by hand, since a design description holds twelve.
- Finding 19 of the final revision's review (the equalizer's frequency
  switching one slot before the taps) is caught only by the equalizer input
  monitor. It reaches inside `eq`, so it runs in `make final_eq_check` and
  `make signoff` but not in the bench that `signoff` judges. Finding 15's
  case `cfo_window` runs after `cfo_zero` in one simulation, which adds
  about 9 s to the final revision's bench. With seeds 1 to 9 it always took
  the same one of its two allowed outcomes (the write applied to its own
  packet), so the bench's path for the other is tried only on a scratch
  copy of the case.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings by stage in `flow/settings/` |
| `scripts/` | the project's own checks, outline and picture scripts |
| `eco/` | the final revision as a patch on the base sources, its design description writer and unit benches |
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
| `.ci/run` | the landing test: sign-off of the sources with the bench, coverage and mutants beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan and scan check on the stitched database; `CI_THREADS` sets the cores (8 by default) |
| `signoff run signoff/demod.toml --only lock,design,bench --out build/signoff/bench` | the bench and the source checks alone |
| `make place` | synthesis to detailed placement in `build/flow/`; each stage reruns when the scripts and settings files that it reads change in content, or the stage before it ran again |
| `make handoff` | on to the clock tree, routing, the ECO stage, fill, the final database, GDS, DEF, netlists, LEF abstract, SPEF and Liberty at ss, tt and ff (one session a corner) and the SDC of each mode in `build/flow/final/` (`doc/integration.rst`); the route and ECO stages fail on any violation that the router leaves |
| `make signoff` | both revisions from the sources to their hand-off views side by side, then `signoff run` of `signoff/demod.toml` and `signoff/demod_final.toml` and the own checks of both, with its log in `build/signoff/make_signoff.log` (`SIGNOFF_FLAGS=--record` records the verdicts); not run to its end yet |
| `make check`, `make xcheck`, `make scancheck`, `make clock_report` | the own checks (below) |
| `make equiv_frozen` | synthesizes the frozen RTL (69b3a9b) from its archive in `build/frozen-69b3a9b/` and proves the current synthesized netlist equal to it with `scripts/equiv_netlists.sh` (`doc/units/trl.rst`) |
| `make final_src`, `make final_synth`, `make final_unit` | the final revision: the base sources copied to `build/final/src` with `eco/final.patch` applied (no fuzz or offset allowed), its design description for `signoff/demod_final.toml`, its synthesis, and the unit benches of its new logic (`eco/README.rst`) |
| `make final_flow`, `make final_check`, `make final_outline` | the final revision's layout and hand-off views in `build/final/build/flow/` by the copied flow and Makefile, in the base's outline, macro places and pins; its reset, scan, floorplan and clock checks; and its outline, rows, keep-out, macros and every pin shape against the base's final database (`scripts/compare_outline.py`, report in `build/final/compare_outline.rst`) |
| `make compare_outline_test` | the comparison on the cases of `tests/cases/compare_outline`: equal dumps pass, a moved pin and a taller die fail |
| `python3 -m tests.model` | the model's self-tests |
| `python3 scripts/make_cases.py` | rewrites `tests/cases/` from the model |
| `sh tests/unit/UNIT/run.sh` | one unit bench (est, eq, mf, bmp, trl, trb, dout, pbuf, bus) |

`build/` is not part of the repository, and every result in it is rebuilt
from committed files.

Own checks beside `signoff`, for the targets that it does not measure:

- `scripts/check_floorplan.tcl` holds a database to the floorplan and scan
  targets (utilization, keep-out, pin sides, macro orientation and edge
  margin, chains, routing layers): the stitched database in CI and the one
  with the clock tree in `make signoff` (`make check CHECK_STAGE=...`).
  Before the tree, utilization is judged after the growth of 1.056 measured
  from the stitched database to the tree in run base-7.
- `scripts/reset_x_check.sh` runs the four-state reset simulation in Icarus.
  Icarus 13 cannot read concurrent assertions, so the check hands it copies
  in which an exact filter blanks them and stops on anything it cannot
  classify.
- `scripts/scan_shift_check.sh` shifts a pattern through every chain of a
  stitched database in Verilator with the kit's cell models.
- `scripts/clock_report.tcl` reports insertion delay and skew per clock and
  each SRAM clock pin's lag, and fails on a miss of the budgets in
  `flow/settings/cts.tcl` (derived in `doc/units/physical.rst`);
  `make clock_report` builds nothing and needs the final database and both
  SPEF files.
- `scripts/outline.tcl` computes the outline that gives 44% utilization to
  the cells of a database.

The design is one flat level, so no flat-timing script across a hierarchy is
needed.
