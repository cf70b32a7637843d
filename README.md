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

![Base after its converged detailed route, run base-26](runs/base-26-route.png)

The base after its converged detailed route (run base-26, flow of 46170bf,
before its ECO stage): SRAMs in blue, standard-cell density in grey,
registers tinted by unit, and the process-monitor keep-out in the
north-east corner and the channels between macros in red. The final
revision's picture after its global route (run final-11) is
`runs/final-11-global-route.png`.

## Status

The design is **not signed off**. No layout that carries the RTL and
constraints of 51eb29a has reached its final database, and no `make
signoff` has run to its end. This section states what stands; each figure
names its run and commit, and the story of the runs is in `runs/`
(`runs/runs.rst` lists them).

Sources (closed):

- Base RTL: frozen at 69b3a9b, with one change that `make equiv_frozen`
  proved equal to the frozen netlist (990ba86, at 3e10c8e), and since
  51eb29a three mends that change its logic
  (`runs/cache-reload-and-reset-writes.rst`): setting `ENABLE` while a
  packet is still held keeps the table cache, and the Gram and table
  memories' write enables are built so that a core reset can never start a
  write. `eco/final.patch` carries them into the final revision and applies
  with no offset or fuzz. The bench's `reenable` run fails on the RTL of
  4ef50cb in both revisions and passes since 51eb29a; the SRAM wrappers'
  assertion (no write enable without its select) fired in the Gram wrapper
  before the mend.
- Bench, coverage and mutants: at 87d5c99 `signoff run signoff/demod.toml
  --only lock,design,bench,coverage,mutants` passes (bench 16 of 16 items,
  coverage 3 of 3, mutants 30 of 30 and control 19 of 20 caught), and
  `signoff run signoff/demod_final.toml --only lock,design,bench` passes (16
  of 16). CI runs both. The `registers` run accesses the table window while
  a cache load that a cleared `ENABLE` left running still reads the memory,
  and checks the data and that the response waited for the load. The
  `framing` run is followed by the `divisor` case, whose Gram word 0x101
  holds a noise divisor of 12,822,001 (above 2^23), so that the wide
  division's full remainder is used; in the final revision's list it follows
  `both_resets +seed=3`.
- Four-state reset check: `make xcheck` passes for both revisions, the
  final revision's in its patched copy (`make -C build/final/src xcheck`),
  and CI runs both.
- Constraints: both modes derate the SRAMs' setup and hold checks by 10%
  (`-cell_check`, since 51eb29a). Sign-off's sdc items derate/func and
  derate/shift fail the early figure ("the derate helps, by 10%"), but the
  SRAMs' hold times are negative (-0.056 ns), so the early 0.90 makes the
  hold requirement -0.0504 ns, a stricter check, where 1.10 would ease it.
  The items stay open for that tool reason in `signoff/pending` (signoff
  1.6d gave the same verdict on base-26's stitched database), and `make
  derate_check` stands in and passes on the synthesized netlists of both
  revisions (297 pins of the seven macros; `runs/sram-check-derate.rst`).
- CI (`.ci/run`) passed at 29046a0 in 4,853 s at `CI_THREADS=4`, with an
  empty HOME, global placement 4,502 s of it, against the 20-minute aim of
  the statement of work; it passed in 7,285 s on the landing of 3709bfe.

Layouts:

- Base-28 and final-14 (`runs/base-28-layout.rst`): both revisions laid out
  from empty builds with the RTL and constraints of 51eb29a. Neither has
  reached its final database.
  - Base-28b (flow of f7fa13a, re-spread by density alone): -0.419 ns
    after the tree (TNS -19.6), 43.5% utilization with it, every floorplan
    item passing, `clk` skew 0.792 ns at ss and 0.255 ns at ff. Its first
    global route kept an overflow of 6 at 0.30 off met2.
  - Base-28c (the same tree database, 0.20 off met2 since 90c5784): no
    overflow in either global route, -0.536 ns (TNS -38.1) and hold
    -0.103 ns on the second. Its detailed route had 141,864 violations
    after iteration 0, 59,445 after iteration 3, 46,504 after iteration 4,
    40,076 after iteration 5 and 34,420 after iteration 6, most of them in
    `u_trl`'s clusters, and was in iteration 7 at this commit (the
    checkpoint holds the snapshot after iteration 5). Its route from a
    snapshot stopped on a pin without an access point (DRT-1231) until
    1f24125 gave the route stage the retry that reads the pin from the
    router's log.
  - Final-14 (flow of a36a327 in `build/final/src`, placed with the
    routability rounds, 3.89% kept): -0.71 ns after the tree, 45.9%
    utilization, -0.901 ns (TNS -44.7) on its second global route, its
    route converged (none after iteration 21). Its ECO stage read -0.751 ns
    (TNS -20.1) at ss and -0.059 ns at ff on the extraction, left -0.361 ns
    (8 endpoints, the repair's own figure) and +0.050 ns of hold after 222
    buffers, and its route of the changed nets converged. Its first
    antenna round (1,363 nets, 4,276 diodes) routed the whole design
    again: 94,626 violations after iteration 0, 711 after iteration 14,
    where it was stopped, since it could not end before this commit's
    landing and kept nothing. Since 800787b the ECO stage saves each
    converged route and keeps snapshots of each round's route; final-14's
    stage runs on with `flow/eco.tcl` and `flow/eco_common.tcl` of 800787b
    copied into its copy of the flow, saved its ECO route as round 0 and
    went on from that database in its next run, whose first antenna round
    stopped after its global route on UTL-0102, a fault of 1f24125 that
    f3b33e9 mends; the round has not been run again.
  - Both layouts are checkpointed as they stood (`checkpoints/README.rst`).
    The base's last finished layout is base-13 (below); no layout of the
    final revision has reached its final database.
- Base-26 and final-12 (flow of 46170bf, ECO stage of a7ae718,
  `runs/base-26-layout.rst`): both detailed routes converged (no violation
  after iterations 21 and 22). Base-26's ECO stage took setup on its
  extraction from -0.528 ns at ss to -0.052 ns (its repair's own figure),
  hold at ff from -0.075 to +0.050 ns, and its detailed route converged
  again; its first antenna round then stopped on DRT-0352 (guides congested
  after `repair_antennas`), which 954d935 mends. The build cache that held
  both was lost with the machine.
- The last layout that finished and went through a whole sign-off run is
  base-13 (RTL of 990ba86, before the mends; flow of 511c943, routed without
  the ECO stage; `runs/base-13-routing.rst`). It passes sign-off's routing,
  drc, lvs, bench, coverage, mutants, gatesim, equiv, structure, crossings,
  the constraint checks, placement, macros, grid, power and ir, and misses
  setup, hold, slew, clock-pin slew, antenna and the rtl check's register
  pairing, the first four on wire models that the flow no longer uses.

Open (the sign-off items among them stand in `signoff/pending` with their
figures and causes):

- Setup and hold of `clk` after the ECO stage: not measured on any layout
  with the mends (best figures in the table below).
- Clock-tree budgets (own report): `clk` skew 0.792 ns at ss and 0.255 ns
  at ff against 0.50 and 0.18 ns, latest register 4.380 ns against 3.0 ns
  (base-28b; base-26 and final-14 missed by more); the attempts are in
  `runs/clock-tree-trials.rst` and `runs/final-2-layout.rst`.
- Antenna: 1,363 nets over a ratio on final-14's ECO route (1,526 on
  base-26's converged route), left to the ECO stage's rounds, which have
  not finished on a full layout.
- The sdc derate items (tool reason, above).
- The rtl check's registers item: it failed on base-13, whose synthesis
  named the flops of unpacked arrays by their bit of a flattened vector;
  synthesis names them by element and bit since 5864181 and the item passes
  on a floorplan database of it, but no routed layout of it has been judged
  (`runs/register-names.rst`).
- Slew and capacitance: judged only on base-13, on the old wire models
  (50,549 pins over 0.5 ns); the design-wide limit is 1.0 ns since ce58b53.
- `make signoff` from a clean checkout has not run to its end on any
  commit and was not run at this one. It lays out both revisions from
  synthesis side by side and stops at the first stage that fails. The
  stages in question are the base's detailed route (base-28c's had not
  converged at this commit) and the ECO stage's antenna rounds (not
  finished on any layout); no placement from an empty build has been
  routed with 0.20 off met2. A clean checkout of 6b3b854 (0.30 off met2)
  was reported to stop in the base's first global route with an overflow
  of 12.
- CI's time, 4,853 s against 20 minutes, most of it in global placement,
  whose timing-driven repair runs on one core.

Scripts kept for earlier layouts, outside the build and CI:
`scripts/eco_snapshot_rewire.tcl` took the wires off the changed nets of
final-11's ECO snapshot and runs with the flow of fc3a63d (at 46170bf the
ECO stage selects those nets itself).

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| throughput | 8 cycles a symbol, packets back to back | 8.000 (`bench_symbol_cycles`) for the base and for the final revision's workload with the correction on | source sign-off runs at 77f4f81 | met in RTL simulation |
| testbench | self-checking, bit-exact, all runs | base: 12 of 12 runs, 16 of 16 items; final revision: its 12 runs, 16 of 16 items; the equalizer input monitor passes the 9 `cfo_` runs (04e8009, not run since) | source sign-off runs at 77f4f81; `make final_eq_check` at 04e8009 | met in RTL simulation |
| coverage | 90% of lines and branches | 3 of 3 items pass | 77f4f81 | met |
| mutants | 85% of all, 70% in control logic | 30 of 30 caught (2 more proved equivalent), control 19 of 20 (1 more proved equivalent); one survivor, est.sv line 967, argued in `tb/README.rst` to change no output and tried with random stimulus, not proved | 77f4f81 | met |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 items on base-13's routed netlist; not run on a layout with the mends | base-13, 511c943 | open for the mends |
| equivalence | synthesized against final netlist | 6 of 6 items with scan_en = 0 on base-13; not run on a layout with the mends | base-13, 511c943 | open for the mends |
| core clock `clk` | 12.0 ns at ss_100C_1v60 with OCV, 0.30 ns uncertainty | base-26: -0.528 ns (TNS -5.76) on the extraction of its converged route, -0.052 ns after the ECO's repair (its own figure, before the ECO's route) | base-26, 46170bf with a7ae718 | open |
| fabric clock `hclk` | 20.0 ns, 0.60 ns uncertainty | passes at sign-off of base-13 | base-13, 511c943 | met on base-13 |
| hold | no miss at any corner | base-26: -0.075 ns at ff on its extraction, +0.050 ns after the ECO's 275 hold buffers (the repair's own figure) | base-26, 46170bf with a7ae718 | open |
| size | about 38,000 placed cells (the limits allow 114,000 at sign-off) | size passes on base-13 (115,530 synthesized cells); the design is 2.9 times the planned cell count | base-13, 511c943 | passes the lock |
| utilization | 44% with the base netlist; both revisions within 48% | 43.5% with the tree (base-28b), every item of `scripts/check_floorplan.tcl` passing; final revision 45.9% (final-14), its check passing | base-28b, f7fa13a; final-14, a36a327 | met on the tree database |
| outline | 1.3:1 with a 300 x 300 um north-east keep-out | 2,627.06 x 2,020.96 um (1.30:1), keep-out as placement and met1 to met4 routing blockage | frozen since base-7, 69b3a9b | fixed |
| scan | full scan, 8 chains | 7 `clk` chains of 2,087 or 2,088 flops and one `hclk` chain of 92 (`make check`); every chain shifts intact (`scripts/scan_shift_check.sh`) on base-7's routed database | base-7, 69b3a9b | passes |
| reset | no control output unknown after reset (own check) | `make xcheck` passes | 35b37ad | met |
| constraints | both modes, port budgets, bounded crossings | sdc, constrained, exceptions and crossings pass on base-13; the sdc derate items fail for a tool reason and `make derate_check` passes in their place | base-13, 511c943; CI at 29046a0 | open (tool) |
| clock tree | skew and insertion per clock (own report); sign-off's port skew 0.5 ns, clock-pin slew 150 ps at tt | base-28b: `clk` skew 0.792 ns at ss and 0.255 ns at ff against 0.50 and 0.18, latest register 4.380 ns against 3.0; final-14: 0.924, 0.276 and 4.725 ns; base-13: port skew passes, clock-pin slew 513 ps at tt | base-28b, f7fa13a; final-14, a36a327; base-13, 511c943 | open |
| routing | signals on met1 to met4, clean | base-26: detailed route converged (0 after iteration 21) and its ECO's route too (0 after iteration 11); 1,526 antenna nets on the route, before the ECO's rounds; base-13: routing, drc and lvs pass at sign-off | base-26, 46170bf with a7ae718; base-13, 511c943 | open (antenna) |
| IR drop | 3% per rail, 4 mW per SRAM | passes on base-13 (static, 200.6 mW); an estimate, since the SRAMs' power is only what their typical Liberty states | base-13, 511c943 | met as an estimate |
| final revision | same outline and pins, within 48% | final-12: 45.8% with the tree, -0.670 ns (TNS -40.7) on its second global route with no overflow, detailed route converged (0 after iteration 22); final-14: 45.9%, -0.901 ns on its second global route, detailed route in progress; 0 moved pins (final-2, `make final_outline`) | final-12, 46170bf; final-14, a36a327; final-2, 5268fc4 | open |

Every open sign-off item stands in `signoff/pending` with its figure and
cause. The SRAMs have a typical-only Liberty model, so every timing figure
through them is an estimate.

Known weaknesses:

- The table memory's write enable at a core reset (51eb29a) has no test
  that failed before the mend: its old enable never rose without its
  select in a zero-delay run, so the wrappers' assertion held there, and
  the race itself cannot be simulated. The packet buffer's and survivor
  memories' enables keep the same form, since a core reset clears every
  position that reads them (`runs/cache-reload-and-reset-writes.rst`).
- `reenable` holds `RUN` to a read taken within 512 cycles of the second
  write, looser than the interface's few cycles; it tries delays of 0 and
  100 cycles between the two writes (37 also by hand).
- The cut bounds of the interface (130 cycles after the cutting word, 131
  after the write that clears `ENABLE`, 380 after a stall) are derived
  cycle by cycle; scratch runs reached 130 and 377 but not 131 or 380.
- With `EQ_TAPS` = 12 the equalizer covers main paths at delays of 2 to 13
  T/2 samples; on a path at delay 0 or 1 about three quarters of the
  decisions are wrong in model runs, whatever the tail, and the interface
  does not state the delays that the block serves.
- The antenna rounds of the ECO stage go on after a stop since 800787b
  (each converged route saved, each round's route with snapshots). On a
  full layout only the save of the ECO's own route and a run that went on
  from it have run (final-14); a round's saved route and the snapshots of
  a round's route have run only with stand-ins on the 2,600-cell test
  block (`make eco_rounds_test`). A bare DRT-1231 in a route from a
  stage's input still stops the stage (its next run goes on from the
  newest snapshot, where the retry serves), since that call cannot be
  transcribed (f3b33e9). The retry after a pin without an
  access point (DRT-1231) reads the pin from the router's log since
  1f24125, since the router's error returns only its id and the earlier
  retry could never match it; it has run once on a full layout (base-28c's
  route, which then went on). The whole global route in each antenna round
  (954d935) reached its detailed route on final-14 without DRT-0352.
- A layout of the base takes about five hours to its converged route and
  one to two more through the ECO stage on the faster of the machines used,
  and about twice that on the slower, and the final revision longer, so a
  build folder lost with the machine (it was, before base-26, base-27 and
  base-28) costs a whole session. The checkpoints in `checkpoints/` carry a
  layout's build folder to the next machine; they keep only the newest
  stage databases, so a change to an earlier stage still starts that
  layout from an empty build, and they add tens of megabytes to the
  repository each time. A route run that continues from a
  snapshot writes its own snapshot only when it ends, after the iteration
  that passes `route_resume_minutes` (60), and steps through the router's
  schedule without the router's growth of the clip size between
  iterations; base-24's stepped runs still had 393 violations after
  iteration 39 (`runs/base-24-layout.rst`), where uninterrupted runs have
  converged in 21 and 22 iterations.
- Setup on the first global route's parasitics is about 1.2 ns worse than
  after the tree (base-26: -1.566 against -0.364 ns), since the router
  detours nets around the congested mux arrays of `u_trl`
  (`runs/base-22-routing.rst`); the sizing on those parasitics and a second
  route recover most of it (-0.256 ns), and the rest is left to the ECO
  stage's repair on extracted parasitics.
- The clock-tree script feeds and pads the gated branches to balance them
  at ff, and the skew at ss stays about 2.6 times that at ff; the latest
  registers sit behind `u_trl`'s operand gate, whose 960 registers spread
  over 1,851 x 1,142 um (`runs/final-2-layout.rst`).
- The base's global route converges on some placements of the flow and
  not on others: base-26's ended without overflow, base-27's (the same
  flow at another thread count and machine) still had overflow after 86 of
  its 200 extra rounds, which took 1 hour 48 minutes
  (`runs/base-27-layout.rst`). Base-28b's first pass overflowed 33,402
  times, in `u_trl`'s clusters and over two SRAMs (`u_pbuf.u_bank0`,
  `u_trb.u_surv1`)
  (`runs/base-28-congestion.png`). With 0.20 off met2 (90c5784) its tree
  database routed without overflow (base-28c), but no placement from an
  empty build has been routed with that setting, and base-28c's detailed
  route began with about a third more violations than base-26's.
- The placer's routability rounds keep the round of least congestion by
  its own figure, however small the difference: base-28a's re-spread kept
  29.2% of inflation for 0.1% less congestion. No stage uses them since
  f7fa13a, whose re-spread spreads by density alone; whether its
  placements route as well as those with a few percent of inflation kept
  (base-26) is not yet known.
- The timing-driven repair inside global placement runs on one core, so
  global placement takes 67 to 105 minutes at 6 to 14 threads and CI over
  an hour against its 20-minute aim; dropping it overflowed global routing
  (`runs/gp-fast-trial.rst`, base-15c in `runs/base-15-trials.rst`).
- The bench's twelve runs took 185 s (base) and 248 s (final revision)
  against 40 s in the sign-off runs at 87d5c99, three at a time on a loaded
  machine, which slows the gate-level and mutant checks.
- The `divisor` case's noise divisor (12,822,001) lies above what any
  reference of the sample format gives (round(97 P) stays under 2^22), so
  it tests the 24-bit field that the interface allows rather than a
  realistic preamble. The `registers` run's cache-load step takes an access
  that is more than 8 core cycles longer than a plain one as having waited
  for the load; the margin was set from the lengths seen at 12.0 ns `clk`
  and 20.0 ns `hclk` with one seed, not from a sweep of clock phases. The final
  revision's other nine base runs are run by hand, since a design
  description holds twelve.
- Finding 19 of the final revision's review (the equalizer's frequency
  switching one slot before the taps) is caught only by the equalizer input
  monitor. It reaches inside `eq`, so it runs in `make final_eq_check` and
  `make signoff` but not in the bench that `signoff` judges. Finding 15's
  case `cfo_window` runs after `cfo_zero` in one simulation; with seeds 1
  to 9 it always took the same one of its two allowed outcomes, so the
  bench's path for the other is tried only on a scratch copy of the case.

The RTL was frozen at 69b3a9b after the size check of run base-4 (RTL
35b37ad) failed with 120,960 cells; 69b3a9b takes about 9,700 cells out of
the trellis. The outline (`die_size` in `flow/settings/floorplan.tcl`) is
the one that a growth of 1.46 gives for this RTL's synthesized area. The
equalizer is already at its shortest legal length (`EQ_TAPS` = 12); the
trellis is the largest unit, with its 32 hand-written 12 x 12 Booth
multipliers and the operand registers that closed its timing. The
breakdowns by unit are in `runs/`.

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
| `checkpoints/` | generated archives of layouts in progress, written by `scripts/checkpoint.sh`, to go on from on another machine (`checkpoints/README.rst`); the flow, CI and sign-off do not read them |

## Building and testing

The tools come installed on the build machine: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator 5,
Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.
`scripts/router_schedule.sh`, which rewrites
`flow/settings/route_schedule.tcl` for another OpenROAD, also needs gdb.

| command | what it does |
| --- | --- |
| `.ci/run` | the landing test: sign-off of the sources with the bench, coverage and mutants, and of the final revision's sources (`make final_src`) with its bench, the four-state reset check of both revisions (`make xcheck` and `make -C build/final/src xcheck`), beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan and scan check on the stitched database, whose misses pass only where `signoff/pending` lists them as `check_floorplan:ITEM` (`scripts/listed_misses.py`, tested by `make listed_misses_test`), and then `make derate_check_test` and `make derate_check`; `CI_THREADS` sets the cores (8 by default) |
| `signoff run signoff/demod.toml --only lock,design,bench --out build/signoff/bench` | the bench and the source checks alone |
| `make place` | synthesis to detailed placement in `build/flow/`; each stage reruns when the scripts and settings files that it reads change in content, or the stage before it ran again |
| `make handoff` | on to the clock tree, routing, the ECO stage, fill, the final database, GDS, DEF, netlists, LEF abstract, SPEF and Liberty at ss, tt and ff (one session a corner) and the SDC of each mode in `build/flow/final/` (`doc/integration.rst`); the route and ECO stages fail on any violation that the router leaves |
| `make signoff` | both revisions from the sources to their hand-off views side by side, then `signoff run` of `signoff/demod.toml` and `signoff/demod_final.toml` and the own checks of both, with its log in `build/signoff/make_signoff.log` (`SIGNOFF_FLAGS=--record` records the verdicts); it fails until both layouts reach their final databases, which no run of the present flow has done (Status); `runs/signoff.csv` holds the figures of base-7's whole sign-off run (69b3a9b) |
| `make check`, `make xcheck`, `make scancheck`, `make clock_report`, `make derate_check` | the own checks (below) |
| `make derate_check_test` | the derate check on three eased copies of `constraints/func.sdc` (`tests/cases/derate_check/run.sh`), each of which must fail |
| `make equiv_frozen` | synthesizes the frozen RTL (69b3a9b) from its archive in `build/frozen-69b3a9b/` and proves the current synthesized netlist equal to it with `scripts/equiv_netlists.sh` (`doc/units/trl.rst`); it passed at 3e10c8e; since 51eb29a the mends change the logic, so the two netlists can no longer be equal (not run since) |
| `make final_src`, `make final_synth`, `make final_unit` | the final revision: the base sources copied to `build/final/src` with `eco/final.patch` applied (no fuzz or offset allowed), its design description for `signoff/demod_final.toml`, its synthesis, and the unit benches of its new logic (`eco/README.rst`) |
| `make final_flow`, `make final_check`, `make final_outline` | the final revision's layout and hand-off views in `build/final/build/flow/` by the copied flow and Makefile, in the base's outline, macro places and pins; its reset, scan, floorplan and clock checks; and its outline, rows, keep-out, macros and every pin shape against the base's final database (`scripts/compare_outline.py`, report in `build/final/compare_outline.rst`) |
| `make route_snapshots_test` | the route and ECO stages' snapshots on a 2,600-cell block in `build/route_snapshots/`: a capped run, one-step runs that go on with the router's schedule, convergence, a truncated snapshot and a new key (`tests/cases/route_snapshots/run.sh`, a few minutes) |
| `make eco_route_test` | the route and ECO stages' detailed route after a pin without an access point (DRT-1231) on a routed snapshot that `make route_snapshots_test` leaves, with the router replaced by a stand-in that stops as it does (`tests/cases/eco_route/run.sh`, under a minute) |
| `make eco_rounds_test` | the ECO stage's antenna rounds going on after a stop, on the same snapshot, with stand-ins for the antenna check, the diodes, the global route and the router (`tests/cases/eco_rounds/run.sh`, seconds) |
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
- `scripts/derate_check.tcl` (OpenSTA, `make derate_check`) holds the setup
  and hold check at every SRAM input pin of the synthesized netlist, in
  both modes, to at least 10% of its size stricter with the SDC's derates
  than with none. It stands in for sign-off's sdc derate items while they
  are open for a tool reason.

The design is one flat level, so no flat-timing script across a hierarchy is
needed.
