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

The design is **not signed off**. No `make signoff` from an empty build has
run to its end. What stands, with the commits that the figures come from:

- Base RTL: frozen at 69b3a9b, with one change (990ba86, each clock's part
  of five `u_trl` arrays as an array of its own), which `make equiv_frozen`
  proved equal to the frozen netlist (last run at 3e10c8e). Since 51eb29a
  it also carries three mends, which change its logic (`runs/cache-reload-and-reset-writes.rst`): setting
  `ENABLE` while a packet is still held keeps the table cache instead of
  reloading it under the packet, and the Gram and table memories' write
  enables are built so that a core reset can never start a write. Both are
  carried into the final revision by `eco/final.patch`, which applies with
  no offset or fuzz. The bench's `reenable` run fails on the RTL of 4ef50cb
  in both revisions and passes since 51eb29a; the SRAM wrappers' new
  assertion (no write enable without its select) fired in the Gram wrapper
  before the mend.
- Constraints: since 51eb29a both modes also derate the SRAMs' setup and
  hold checks by 10% (`-cell_check`), which the earlier `-cell_delay`
  derates did not reach; the SRAM clock pin's lag budget at ss is 0.62 ns.
  Sign-off's sdc check fails the early figure (items derate/func and
  derate/shift, "the derate helps, by 10%"; CI's early run on 5a0c5dd,
  `runs/sram-check-derate.rst`),
  but the SRAMs' hold times are negative (-0.056 ns), so the early 0.90
  makes the hold requirement later (-0.0504 ns), a stricter check, where
  1.10 would ease it. The item stays open for that tool reason in
  `signoff/pending` (`demod:sdc:derate/func` and `/shift`, their rows for the early run, and the final revision's), and `make
  derate_check` (`scripts/derate_check.tcl`) stands in: it times every SRAM
  input pin's setup and hold check in both modes with and without the
  SDC's derates and fails on any check less than 10% of its size
  stricter. It passes on the synthesized netlists of both revisions (297
  pins of the seven macros), and `make derate_check_test` sees it fail on
  three eased copies of `constraints/func.sdc`; CI runs both.
- Sources at 77f4f81: `signoff run signoff/demod.toml --only
  lock,design,bench,coverage,mutants` passes (bench 16 of 16 items,
  coverage 3 of 3, mutants 30 of 30 and control 19 of 20 caught), and
  `signoff run signoff/demod_final.toml --only lock,design,bench` passes
  (16 of 16). CI now runs the second beside the first.
- Layouts with the mends (`runs/base-26-layout.rst`): the build cache
  that held base-24's and final-11's routes did not come back with the
  machine, so both revisions were laid out again from empty builds:
  base-26 (`make THREADS=8 handoff`) and final-12 (`make THREADS=6
  final_flow`) side by side, flow of 46170bf (base-25's free sites beside
  pin-dense cells and the ECO stage's mends), ECO stage of a7ae718. Base-26:
  43.7% utilization with the tree, every floorplan item passing; -0.256 ns
  (TNS -17.8) on its second global route with no overflow; its detailed
  route converged with no violation after iteration 21 (2 hours 34
  minutes at 8 threads); on its extraction, setup -0.528 ns at ss (TNS
  -5.76) and hold -0.075 ns at ff; the ECO stage's repair left -0.052 ns
  (its own figure, 2 endpoints) and inserted 275 hold buffers, and the
  ECO's global and detailed routes of 2,064 nets were running at the
  landing. Final-12: 45.8% with the tree, every floorplan item passing;
  -0.670 ns (TNS -40.7) on its second global route with no overflow; its
  detailed route had 1,492 violations after iteration 9 at the landing.
  Neither layout has reached its final database, GDS, views or sign-off,
  so no layout with the mends is signed off or judged by `signoff` yet.
  Base-24 and final-11 (fc3a63d, `runs/base-24-layout.rst`): base-24's
  route had 393 violations after iteration 39 (about 12 hours of stepped
  runs); final-11's converged after iteration 27, and its ECO stage stopped
  twice (DRT-0206 and DRT-1231, the causes of the ECO mends).
- Router hot spot (`runs/base-24-layout.rst`): the router's violations
  follow the signal pin density of the placement, 128 to 312 DRC entries in
  each 100 um square above 0.2 pins per um2 against 30 to 60 at 0.125 to
  0.175, at the same cell density of 45% to 55%. Base-25
  (`runs/base-25-trials.rst`, 22f2bff, merged at 5d40404) keeps a free site to the right of
  the 30 masters with 0.6 signal pins per um2 or more (nand2_1, nor2_1,
  o21ai_0, a21oi_1 and the like) from the re-spread's legalization on:
  +0.013 ns after placement and -0.254 ns after the tree (base-24: -0.094
  and -0.296 ns), the same 43.5% utilization. Its first global route had no
  overflow and -1.934 ns (base-24: -1.744 ns); after the sizing, the second
  had no overflow and -0.593 ns (TNS -32.1, 271 endpoints) against
  base-24's -0.838 ns (TNS -52.7), hold -0.094 ns at ff. Its detailed route (8 threads) had
  126,776 violations after iteration 0 (38 minutes), 4% fewer than
  base-24's 132,183 (47,472 met1 shorts against 52,498), and was in
  iteration 1 at the landing with its snapshot after iteration 0 kept.
- First whole sign-off run on a converged route: run base-13 (scratch, RTL of
  990ba86, flow of 511c943 from base-11's placement and tree) routed with no
  router violation after iteration 21 (1 hour 52 minutes at 8 threads). Its
  layout without the ECO stage passes sign-off's routing, drc and lvs, and
  bench, coverage, mutants, gatesim, equiv, structure, crossings, the
  constraint checks, placement, macros, grid, power and ir. It misses setup
  (-5.062 ns at ss), hold (-0.604 ns at ss, -0.343 at tt, -0.213 at ff), slew
  (50,549 pins at ss), clock-pin slew at tt, antenna (187 nets, whose rounds
  belong to the skipped ECO stage) and the rtl check's register pairing
  (`runs/base-13-routing.rst`).
- Wire models: base-13's extraction showed that every estimate before it
  took the technology LEF's wire capacitance, about half the extracted one
  (0.08 against 0.17 to 0.23 fF/um), so placement, the tree and their
  repairs had worked on light wires, and the global-route estimate of -0.086
  ns was -5.035 ns once extracted. The flow now uses per-layer resistance and
  capacitance fitted to that extraction (309ac63, `scripts/rc_fit.py`).
- Base-14 (scratch, from an empty build with the fitted models, flow of
  309ac63): setup -0.087 ns after the tree but -2.189 ns on global-route
  parasitics, utilization with the tree 50.9%, `clk` skew 1.202 ns at ss.
- Base-15 trials (`runs/base-15-trials.rst`, synthesis of 5864181): the
  global route's nets carried 1.26 times the placement estimate, since the
  estimate took met2's light figures alone and congested regions made
  detours. Estimates now weight the layers' figures by their shares of
  routed wire (8abfa31), global routing assigns layers by resistance
  (352ec7d; -1.261 against -2.189 ns on base-14's tree), clock-gate feeds
  are sized by load (2da9bd2; skew at ss 0.834 ns on base-15b against
  1.202 on base-14), and global placement runs at a density of 0.55
  (a257b66). Base-15b: setup -0.820 ns after the tree and -1.513 ns on the
  global route with no overflow, utilization 51.5%. Antenna repair at
  global routing detoured the nets that it rerouted (-4.916 ns), so it is
  off and the ECO stage's rounds on routed wires take the antennas
  (677e785). Base-15b's detailed route ran at 10 threads from a global route
  without that repair and had 119,029 violations after its first iteration and 7,597 after its ninth
  (about 13 minutes each) when it was stopped; it did not converge, and
  no routed database of base-15b exists.
  Utilization (48% limit) is not met by any placement yet: 52.5% at a
  density of 0.45, 51.5% at 0.55, and 48.6% placed without timing at 0.60,
  which lost 2.1 ns of setup. Base-15d, whose timing-driven placement only
  weights nets and whose repair follows placement, added 7.5% of area in
  repair against base-15b's 22.3% and read -2.359 ns before setup repair;
  it was stopped there, before its tree.
- Base-16 trials (`runs/base-16-trials.rst`, same synthesis): global
  placement now keeps none of its timing repair, and the placement stage
  repairs and then repairs setup on the spread placement (1af8381). Base-16
  (density 0.55) reached 47.9% utilization with its tree, within the 48%
  limit, with setup -0.646 ns after placement and -1.061 ns after the tree,
  but its global route left an overflow of 9,479 after 75 extra rounds: the
  repair after placement made the centre of `u_trl` ten points denser than
  base-15b's. Base-17 (0.51) spread wider but its first global route still overflowed twice as much as base-15b's, in `u_trl`, and it lost 0.3 ns of setup and reached 48.3%. Final-6 (final revision, same flow): 50.1%
  utilization with its tree against the 48% limit (final-5: 54.8%), -1.394
  ns after the tree; its global route also overflowed (25,759 after 64 extra rounds). Repair on the global route's
  parasitics followed by a second whole global route, tried on base-15b's
  tree, took two and a half hours and left setup at -1.774 against -1.513
  ns, so the flow does not repair there. Base-15b's detailed route was run
  again at 8 threads and counted 1,519 violations after iteration
  14 when it was stopped; it had not converged. The flow of 1af8381
  therefore stopped at global routing on base-16's overflow (the placement
  stage's re-spread below replaced it).
- Base-19 to base-21 and final-8 (`runs/base-19-trials.rst`, same
  synthesis, scratch): global placement leaves the core's north and south
  strips nearly empty, and the electrical repair after it inserted its
  buffers where the cells sat, so `u_trl`'s centre reached 70% cell
  density. The placement stage now repairs, legalizes, re-spreads the cells
  from their places with congestion taken from a global route, and repairs
  setup again (e5f5cc8, 3a7fa39); its setup repairs, and the tree's, run
  uncapped, since the capped repair after base-20's tree had left -1.879
  against -0.469 ns uncapped (f93a994). The design-wide slew limit is 1.0
  ns, the SRAM pins keeping their views' 0.5 ns (ce58b53): the electrical
  repair then adds 2.5% of area instead of 7.5%, global placement takes 47
  minutes instead of 102, and the placement stage 23 instead of 60 (at 4
  threads). Base-21 (flow of 3a7fa39): setup -0.001 ns after placement,
  -0.48 ns after the tree (hold -0.021 ns at ff), utilization with the tree
  43.3%, every item of `scripts/check_floorplan.tcl` passing, `clk` skew
  0.763 ns at ss. Final-8 (final revision, same flow): -0.323 ns after
  placement, -0.384 ns after the tree, 45.8% with the tree, every item of
  its floorplan check passing. Global routing of the base's placements ended
  its 100 extra rounds with an overflow of 3 (base-20) and 1 (b20c), from
  about 31,000 in the first pass, in round patches inside `u_trl`, and
  base-21's with 9 after 80 of 200; with 0.30 instead of 0.35 of met2's
  capacity taken off (75ed3a4) base-22 (base-21's tree) routed globally
  with no overflow after 47 rounds, setup -2.594 ns and hold -0.181 ns on
  the route's parasitics. Final-8 routed globally with no overflow after 36
  rounds (-1.733 ns). The detailed routes of base-22 (8 threads; 41,506 violations
  after iteration 3, against base-15b's 30,143) and final-8 (4 threads;
  64,116 after iteration 2) were stopped unconverged at the session's end.
- Base-22 to base-23 and final-9 to final-10 (`runs/base-22-routing.rst`,
  scratch): the loss between the tree's estimate and base-22's global route
  comes from the route's detours around the congested mux arrays of `u_trl`
  (a two-pin net with 425 um between its pins ran 2,401 um; 1,141 nets run
  over twice their half perimeter, `runs/base-22-detours.png`), which the
  router makes in its extra rounds (-1.21 ns on the first pass, -2.594 ns
  after them). Global routing with `-critical_nets_percentage 10` gave the
  same route, with `-use_cugr` an overflow of 100,846, and global placement
  ignores `set_placement_padding`. A repair on the route's parasitics
  with incremental routes (18afb19) looked good in a session that read the
  route from disk but not in the flow (final-9: -1.704 to -3.628 ns, then an
  overflow of 33). The stage now sizes cells and swaps pins on the route's
  parasitics in a session of its own, legalizes the resized cells and
  routes the whole design again (58bb201): base-23 (base-21's tree) -2.594 to
  -2.227 ns, TNS -792 to -143 ns; final-10 (final-8's tree) -1.704 to -1.149
  ns, TNS -597 to -56.7 ns, both without overflow. Base-22's route reached
  5,254 violations after 11 iterations (3 hours 24 minutes at 8 threads)
  and 4,059 after a second run of ten iterations (501a9ff's chunks).
- Detailed routing in snapshots (138f18a to f53c5e1,
  `runs/base-22-routing.rst`): the router writes its database after each
  iteration, and the route and ECO stages run its whole schedule in one
  call. A new call begins the router's schedule again (on base-22's route
  its restarted iterations 3 to 9 removed 1 to 4% each, about an hour in
  all, where iterations 10 to 12 removed 18%, 15% and 20%), so a run from a
  snapshot steps through the rest of the schedule, which was read from this
  OpenROAD (`scripts/router_schedule.sh`), for an hour, saves a snapshot,
  and the Makefile starts it again. `make route_snapshots_test` runs this on
  a 2,600-cell block. Base-22's route, routed on in one call, went from
  4,063 to 1,638 violations after 14 iterations (iterations 10 to 13 took
  23 to 61 minutes each); base-23's route (8 threads) reached 9,165 after
  iteration 9 and final-10's (6 threads, low priority) 66,726 after
  iteration 2. None has converged; all three were stopped with snapshots
  kept, and no layout of the current flow has reached the ECO stage or
  sign-off.
- ECO stage on base-13's route with the fitted models: repair took setup
  on extracted parasitics from -5.035 to -0.909 ns, but the incremental
  global route of its 24,971 changed nets did not end; the stage now routes
  the design globally in whole (dd7aebf, about 15 minutes), and its
  detailed route then began like one from scratch (94,277 violations after
  iteration 0); it was stopped after iteration 1.
- Flow: antenna diodes are placed around locked cells, in the ECO stage's
  rounds on the routed wires (global routing's repair is off since 677e785);
  the route stage saves the converged route; the clock stage reports a
  budget miss and goes on (the own check on the final layout still fails on
  it); the ECO stage's global route may leave overflow to the detailed
  router, which must converge.
- Final revision: run final-2 placed it in the base's outline with 0 moved
  pins and 46.0% utilization with its tree on the old wire models; with the
  fitted models final-5 (flow of c5515d1, density 0.45) reached 54.8% with
  its tree against the 48% limit, setup -1.065 ns after the tree. It has
  not been routed with the fitted models.
- Hand-off: `make handoff` writes GDS, LEF abstract, netlists, SPEF and
  Liberty at ss, tt and ff (each corner in a session of its own) and the SDC
  of both modes; base-13's finished layout went through it.
  `doc/integration.rst` gives pins, clocks, resets, port budgets, the supply
  feed points, the keep-out and the SRAM caveat.
- CI: passed at 29046a0 in 4,853 s at `CI_THREADS=4` (beside the two
  layouts below, at low priority, with an empty HOME), global placement
  4,502 s of it; at 18faf4f in 5,090 s, with the final revision's source and
  bench checks and the SRAM check derate run beside the base's; 5,534 s
  for 5a0c5dd at 8 threads, global placement 5,068 s of it (3,424 s for
  4500c99, 7,006 s for 9387a09 before the 1.0 ns slew limit of ce58b53),
  against its 20-minute aim. The early sign-off run's sdc derate items
  fail and are listed in `signoff/pending` for a tool reason
  (`runs/sram-check-derate.rst`).

Every figure below names the run and commit that produced it; the README's
own commit is the last one that touched it.

| target | specification | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| throughput | 8 cycles a symbol, packets back to back | 8.000 (`bench_symbol_cycles`) for the base and for the final revision's workload with the correction on | `signoff --only lock,design,bench,coverage,mutants` and `signoff/demod_final.toml --only lock,design,bench` at 77f4f81 | met in RTL simulation |
| testbench | self-checking, bit-exact, all runs | base: 12 of 12 runs pass (`reenable` after `silence` in one of them), 16 of 16 items; final revision: its 12 runs pass (`cfo_window` after `cfo_zero` and `reenable` after `registers`), 16 of 16 items; equalizer input monitor passes the 9 `cfo_` runs (04e8009, not run since) | `--only lock,design,bench` of both configurations at 77f4f81; `make final_eq_check` at 04e8009 | met in RTL simulation |
| coverage | 90% of lines and branches | passes (3 of 3 items) | `--only ...,coverage,mutants` at 77f4f81 | met |
| mutants | 85% of all, 70% in control logic | passes: all 30 of 30 caught (2 more proved equivalent), control 19 of 20 caught (1 more proved equivalent); one survivor, est.sv line 967 (`op_m.kind == OP_SWEEP` stuck at 1), argued in `tb/README.rst` to change no output and tried with random stimulus, not proved | `--only ...,coverage,mutants` at 77f4f81 | met |
| gate-level simulation | every run on the synthesized and final netlists | passes, 24 of 24 items, on the routed netlist of base-13 | whole sign-off run of base-13 (scratch, 511c943) | met |
| equivalence | synthesized against final netlist | passes, 6 of 6 items, with scan_en = 0, on base-13 (RTL before the mends of 51eb29a); `make equiv_frozen` proved 990ba86's synthesized netlist equal to the frozen RTL's; since 51eb29a the mends change the logic | base-13, 511c943; equiv_frozen at 3e10c8e | met on base-13, not run since the mends |
| core clock `clk` | 12.0 ns at ss_100C_1v60 with OCV, 0.30 ns uncertainty | base-13 sign-off (routed, no ECO stage, placed on the LEF's wire models): -5.062 ns (1,176 endpoints); base-15b with the fitted models: -0.820 ns after the tree, -1.513 ns on global-route parasitics; base-21: -0.001 ns after placement, -0.48 ns after the tree (placement estimates); base-22 (base-21's tree): -2.594 ns on global-route parasitics; base-23 (the same tree): -2.227 ns (TNS -143) after the global-route repair; base-24 (the mends, SRAM checks derated): -0.296 ns after the tree, -0.838 ns (TNS -52.7) on its second global route; base-25 (free sites beside pin-dense cells): -0.254 ns after the tree, -0.593 ns (TNS -32.1) on its second global route; base-26 (the same flow, from an empty build): -0.364 ns after the tree, -0.256 ns (TNS -17.8) on its second global route, -0.528 ns (TNS -5.76) on the extraction of its converged route, -0.052 ns after the ECO's repair (its own figure, before the ECO's route) | base-13, 511c943; base-15b, 8788cc3 with 677e785; base-21, 3a7fa39; base-22, 75ed3a4; base-23, 58bb201; base-24, fc3a63d; base-25, 22f2bff; base-26, 46170bf with a7ae718 | open |
| fabric clock `hclk` | 20.0 ns, 0.60 ns uncertainty | passes at sign-off of base-13 | base-13, 511c943 | met |
| hold | no miss at any corner | base-13 sign-off: -0.604 ns at ss, -0.343 ns at tt, -0.213 ns at ff (200, 222, 225 endpoints), without the ECO stage's hold repair; base-26: -0.075 ns at ff on the extraction of its converged route, +0.050 ns after the ECO's 275 hold buffers (the repair's own figure, before the ECO's route) | base-13, 511c943; base-26, 46170bf with a7ae718 | open |
| size | about 38,000 placed cells (the limits allow 114,000 at sign-off) | `signoff` size passes on base-13 (115,530 synthesized cells) | base-13, 511c943 | passes |
| utilization | 44% with the base netlist; the floorplan check holds both revisions within 48% | 43.7% after the tree (base-26, whose route converged), every item of `scripts/check_floorplan.tcl` passing; the final revision 45.8% (final-12), its check passing; 43.3% and 45.8% in base-21 and final-8 | base-26 and final-12, 46170bf; base-21 and final-8, 3a7fa39 | met on the tree database; to be confirmed on a routed one |
| outline | 1.3:1 with a 300 x 300 um north-east keep-out | frozen at 2,627.06 x 2,020.96 um (5,309,190 um2, 1.30:1), keep-out as placement and met1 to met4 routing blockage, computed from measured growth (1.46 times the synthesized area); `scripts/outline.tcl` on the routed database (1,552,215 um2 of standard cells, fill and decap aside) gives 2,630.07 x 2,023.13 um (5,320,974 um2) for 44%, 3.0 and 2.2 um more than the frozen outline, which that database fills to about 44.2%; the frozen outline was kept, as the two differ by less than a gcell | base-7 routed without ECO, 69b3a9b | fixed |
| scan | full scan, 8 chains | 7 `clk` chains of 2,087 or 2,088 flops, one `hclk` chain of 92, 14,706 flops (`make check`); every chain shifts intact in `scripts/scan_shift_check.sh` on the routed database | base-7 routed without ECO, 69b3a9b | passes |
| reset | no control output unknown after reset (own check) | `make xcheck` passes | 35b37ad | met |
| constraints | both modes, port budgets, bounded crossings | sdc, constrained, exceptions and crossings pass on base-13's routed layout; since 51eb29a sdc fails its derate items on the SRAM hold checks' early 0.90, which is stricter on their negative hold times (a tool reason, `signoff/pending`), and `make derate_check` stands in and passes | base-13, 511c943; CI's early run on 5a0c5dd; derate_check on this README's commit | open (tool) |
| clock tree | skew and insertion per clock (own report); sign-off's port skew 0.5 ns, clock-pin slew 150 ps at tt | base-21: `clk` skew 0.763 ns at ss and 0.297 ns at ff against 0.50 and 0.18, latest register 4.411 ns against 3.0 (base-15b: 0.834, 0.296, 4.403); base-13 sign-off: port skew passes, clock-pin slew at tt 513 ps (351 of 14,706 pins) | base-21, 3a7fa39; base-13, 511c943 | open |
| routing | signals on met1 to met4, clean | base-13: detailed route converged with 0 router violations after iteration 21; sign-off's routing, drc and lvs pass on its layout without the ECO stage; antenna: 187 nets left for the ECO stage's rounds; base-26 (the mends): detailed route converged with 0 violations after iteration 21 (2 hours 34 minutes at 8 threads), 1,526 antenna nets left for the ECO stage's rounds, the ECO's route running at the landing | base-13, 511c943; base-26, 46170bf | met on base-13, antenna open; base-26 not judged by sign-off yet |
| IR drop | 3% per rail, 4 mW per SRAM | ir passes on base-13 (static, 80 and 78 feed points, 200.6 mW); an estimate, since the SRAMs' power is only what their typical Liberty states | base-13, 511c943 | met as an estimate |
| final revision | same outline and pins, within 48% | final-12 (the mends, flow of 46170bf): 45.8% with the tree, -0.230 ns after it and -0.670 ns (TNS -40.7) on its second global route, no overflow; detailed route at 1,492 violations after iteration 9 at the landing; final-11 (the mends): 45.7% utilization with the tree, setup -0.616 ns after it and -1.303 ns (TNS -44.4) on its second global route; detailed route converged (0 violations after iteration 27); on its extraction -0.943 ns at ss (TNS -24.9) and hold -0.057 ns at ff before the ECO's repair, -0.207 ns after it (the repair's own figure, 370 hold buffers); the ECO's detailed route not converged (9,838 after its iteration 2); final-8: 45.8%, -0.384 ns after the tree; final-2: 0 moved pins (LEF's wire models) | final-12, 46170bf; final-11, fc3a63d; final-8, 3a7fa39; final-2, 5268fc4 | open |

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

- No routed database has been through the ECO stage to its end. On
  base-13's route, the stage's repair changed 13,010 cells and 24,971 nets,
  its incremental global route did not end, and with a whole global route
  in its place its detailed route began like one from scratch; it was
  stopped after two iterations. On final-11's converged route the repair
  changed 1,084 cells and 2,642 nets, and the detailed route after the
  whole global route began with 47,804 violations (9,838 after iteration
  2), although the router keeps the wires of the nets that it is not asked
  to route, and stopped on DRT-0206 after iteration 3: the stage of fc3a63d
  had kept the wires of 186 nets whose pins the repair's pin swaps and
  buffering changed with every cell in place. Resumed with those wires off,
  it stopped on DRT-1231 at a pin of an unchanged mux4 beside a resized
  cell; the cause inside the router was not found
  (`runs/base-24-layout.rst`). Since 276fe30 the stage also takes the
  wires off every net whose pins changed, and since a7ae718 it takes the
  wires off the nets of an instance whose pin the router finds without an
  access point and routes again. Neither has run on a full layout to its
  end (final-11's fresh ECO with the first was in iteration 0 when its
  machine stopped), and the second has run only against a stand-in router
  (`make eco_route_test`). The ECO stage's antenna rounds, which take every
  antenna (1,380 nets on final-11's route), have not run on a converged
  route.
- A route run that continues from a snapshot writes its own snapshot only
  when it ends, after the iteration that passes `route_resume_minutes`
  (60), so a stop loses up to an hour of iterations.
- Setup on global-route parasitics is 1.7 ns (base-23) and 0.8 ns
  (final-10) worse than after the tree even after the global-route repair,
  since the router detours nets around the congested mux arrays of `u_trl`
  and a new route puts its detours on other nets
  (`runs/base-22-routing.rst`); the rest is left to the ECO stage, whose
  setup repair keeps its cap of 1,000 rounds, which after the tree had left
  the design worse than uncapped. Antenna repair at global routing detoured
  the nets that it rerouted around congested regions and is off.
- Detailed routing converges within a session only in one uninterrupted
  call: base-26's route did in 2 hours 34 minutes (8 threads, this
  machine), where base-24's stepped runs from snapshots (flow of fc3a63d,
  without the free sites, on an earlier machine) still had 393 violations
  after iteration 39. Earlier, base-22's route needed 11 iterations (3 hours 24 minutes at 8
  threads) to reach 5,254 violations, and its late iterations take 23 to 61
  minutes each, most of it in a few workers in `u_trl`'s densest pin area
  (x 1,500 to 1,850 um, y 1,400 to 1,700 um, met1 shorts and spacing), with
  about 2 to 4 of 11 cores busy. A run from a snapshot continues the
  router's schedule in single steps, which lack the router's growth of the
  clip size between iterations; one stepped iteration left 1,724 where the
  uninterrupted run's left 1,638 (different thread counts). Each stepped
  run reads the database and checks pin access again (about 5 minutes),
  and a snapshot (223 MB) is kept for each run. A resumed run cannot rip up
  all nets (the router makes those entries incremental on a routed
  database, where they route nothing), so a run stopped after iteration 0
  loses iterations 1 and 2; base-24's iteration 3 from that snapshot took 2
  hours 40 minutes at 6 threads.
- Global routing of the base converges only just: base-20's and b20c's
  routes ended their 100 extra rounds with 3 and 1 overflow, in round
  patches inside `u_trl` where the wire of the patches' own nets, not their
  cells, fills the gcells; padding those cells changed nothing, and the
  re-spread's routability rounds keep their inflation only sometimes
  (3.89% on final-8, none on base-21) (`runs/base-19-trials.rst`). The
  repair before placement (`-buffer_gain 4`) adds about 5.4% of area.
- The clock-tree script feeds and pads the gated branches to balance them at
  ff; with feeds sized by load the skew at ss is 0.834 ns (base-15b), still
  2.8 times that at ff, and the latest register is 4.4 ns at ss against the
  3.0 ns budget. On the old models it was also sensitive to placement
  (final-2, gp-fast; five trials in `runs/final-2-layout.rst`).
- The rtl check's registers item fails on base-13 (1,795 of 13,697), since
  synthesis named the flops of unpacked arrays by their bit of a flattened
  vector. Synthesis names them by element and bit since 5864181, and on a
  floorplan database of it the item passes; no routed layout of that
  synthesis has been judged yet (`runs/register-names.rst`).
- The detailed router's last violations lie in `u_trl`, where the signal
  pins are densest (about 2,100 in a 100 um square); base-13 converged in 21
  iterations.
- The timing-driven repair inside global placement runs on one core. With
  the fitted wire models global placement took 82 minutes in base-14 (about
  50 before; 101 at 8 threads with the repair virtual in base-17; 47 at 4
  threads with the 1.0 ns slew limit in base-20), and CI took 7,006 s for
  9387a09 against its aim of 20 minutes;
  dropping it overflowed global routing (trial gp-fast on the old models;
  base-15c, stopped after 42 extra rounds). Two placements of the same database at the same thread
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
sign-off command, required), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator 5,
Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.
`scripts/router_schedule.sh`, which rewrites
`flow/settings/route_schedule.tcl` for another OpenROAD, also needs gdb.

| command | what it does |
| --- | --- |
| `.ci/run` | the landing test: sign-off of the sources with the bench, coverage and mutants, and of the final revision's sources (`make final_src`) with its bench, beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan and scan check on the stitched database, whose misses pass only where `signoff/pending` lists them as `check_floorplan:ITEM` (`scripts/listed_misses.py`, tested by `make listed_misses_test`), and then `make derate_check_test` and `make derate_check`; `CI_THREADS` sets the cores (8 by default) |
| `signoff run signoff/demod.toml --only lock,design,bench --out build/signoff/bench` | the bench and the source checks alone |
| `make place` | synthesis to detailed placement in `build/flow/`; each stage reruns when the scripts and settings files that it reads change in content, or the stage before it ran again |
| `make handoff` | on to the clock tree, routing, the ECO stage, fill, the final database, GDS, DEF, netlists, LEF abstract, SPEF and Liberty at ss, tt and ff (one session a corner) and the SDC of each mode in `build/flow/final/` (`doc/integration.rst`); the route and ECO stages fail on any violation that the router leaves |
| `make signoff` | both revisions from the sources to their hand-off views side by side, then `signoff run` of `signoff/demod.toml` and `signoff/demod_final.toml` and the own checks of both, with its log in `build/signoff/make_signoff.log` (`SIGNOFF_FLAGS=--record` records the verdicts); not run to its end yet |
| `make check`, `make xcheck`, `make scancheck`, `make clock_report`, `make derate_check` | the own checks (below) |
| `make derate_check_test` | the derate check on three eased copies of `constraints/func.sdc` (`tests/cases/derate_check/run.sh`), each of which must fail |
| `make equiv_frozen` | synthesizes the frozen RTL (69b3a9b) from its archive in `build/frozen-69b3a9b/` and proves the current synthesized netlist equal to it with `scripts/equiv_netlists.sh` (`doc/units/trl.rst`); it passed at 3e10c8e; since 51eb29a the mends change the logic, so the two netlists can no longer be equal (not run since) |
| `make final_src`, `make final_synth`, `make final_unit` | the final revision: the base sources copied to `build/final/src` with `eco/final.patch` applied (no fuzz or offset allowed), its design description for `signoff/demod_final.toml`, its synthesis, and the unit benches of its new logic (`eco/README.rst`) |
| `make final_flow`, `make final_check`, `make final_outline` | the final revision's layout and hand-off views in `build/final/build/flow/` by the copied flow and Makefile, in the base's outline, macro places and pins; its reset, scan, floorplan and clock checks; and its outline, rows, keep-out, macros and every pin shape against the base's final database (`scripts/compare_outline.py`, report in `build/final/compare_outline.rst`) |
| `make route_snapshots_test` | the route and ECO stages' snapshots on a 2,600-cell block in `build/route_snapshots/`: a capped run, one-step runs that go on with the router's schedule, convergence, a truncated snapshot and a new key (`tests/cases/route_snapshots/run.sh`, a few minutes) |
| `make eco_route_test` | the ECO stage's detailed route after a pin without an access point (DRT-1231) on a routed snapshot that `make route_snapshots_test` leaves, with the router replaced by a stand-in that stops as it does (`tests/cases/eco_route/run.sh`, under a minute) |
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
