Runs
====

One row for each run of the flow that decided something. Slack is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from the flow's own timing
after the stage named, with ideal clocks and placement parasitics. Area is
standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk (ns)
     - TNS clk (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - base-1
     - 8cdeda0
     - synthesis
     -
     -
     -
     -
     -
     - 1,004,085 (108,749 cells)
     - base-1-synthesis.rst
   * - base-1
     - 8cdeda0
     - detailed placement
     - -3.593
     - -3,754
     - 0.096
     - not routed
     - not routed
     - 1,469,748, 51.5% utilization
     - base-1-placement.rst
   * - base-2
     - 99d7c1f
     - detailed placement
     - -3.961
     - -2,427
     - 0.124
     - not routed
     - not routed
     - 917,276 synthesized (94,900 cells), 43.1% utilization
     - base-2-placement.rst
   * - base-3
     - 4521f5c
     - synthesis (placement stopped for base-4)
     -
     -
     -
     -
     -
     - 1,061,501 synthesized (113,944 cells)
     - base-3-synthesis.rst
   * - base-4
     - 35b37ad
     - detailed placement
     - +0.344
     - 0
     - 0.122
     - not routed
     - not routed
     - 1,622,094 placed, 40.5% utilization (121,338 cells synthesized)
     - base-4-placement.rst
   * - base-4
     - 35b37ad
     - clock tree and repair (propagated clocks)
     - +0.027
     - 0
     - 0.043
     - not routed
     - not routed
     - 1,695,680
     - base-4-placement.rst
   * - base-4
     - 35b37ad
     - global routing, antenna repair left to detailed routing (a2f795f)
     - -0.592
     - -5.25
     - 0.042
     - 4 gcells, one wire each, at macro edges
     - not routed
     - 1,695,680
     - base-4-placement.rst
   * - base-5
     - 69b3a9b (freeze)
     - detailed placement
     - +0.817
     - 0
     - 0.099
     - not routed
     - not routed
     - 1,464,749 with taps (112,172 cells synthesized)
     - base-5-placement.rst
   * - base-5
     - 69b3a9b (freeze)
     - clock tree and repair (propagated clocks)
     - +0.324
     - 0
     - 0.046
     - not routed
     - not routed
     - 1,531,066, 43.6% utilization
     - base-5-placement.rst
   * - base-5
     - 69b3a9b (freeze)
     - global routing (stopped on overflow)
     -
     -
     -
     - 70 gcells along two macro edges, 84 units
     - not routed
     - 1,531,066
     - base-5-placement.rst
   * - base-6
     - 69b3a9b (freeze)
     - clock tree and repair (propagated clocks)
     - +0.127
     - 0
     - 0.043
     - not routed
     - not routed
     - 43.6% utilization
     - base-6-placement.rst
   * - base-6
     - 69b3a9b (freeze)
     - global routing (stopped on overflow)
     -
     -
     -
     - 60 gcells at u_table, 66 units
     - not routed
     -
     - base-6-placement.rst
   * - base-7
     - 69b3a9b (freeze)
     - clock tree and repair (propagated clocks)
     - +0.191
     - 0
     - 0.041
     - not routed
     - not routed
     - 43.6% utilization
     - base-7-placement.rst
   * - ct-12
     - 69b3a9b (freeze)
     - placement with SRAM read buffers, clock tree and repair (propagated clocks), on base-7's stitched database
     - +0.343
     - 0
     - 0.047
     - not routed
     - not routed
     - 1,524,313, 43.4% utilization
     - clock-tree-trials.rst
   * - base-7
     - 69b3a9b (freeze)
     - global routing and antenna repair (8,941 diodes)
     - -0.209
     - -0.597
     - 0.041
     - 0
     - not routed
     -
     - base-7-placement.rst
   * - base-7
     - 69b3a9b (freeze)
     - detailed routing, capped at iteration 1 (router's count)
     -
     -
     -
     - 0
     - 305,594 (router); 50,855 (sign-off routing check)
     -
     - base-7-routing.rst
   * - base-7
     - 69b3a9b (freeze)
     - whole sign-off run of the routed database without the ECO stage (extracted, sign-off's timing)
     - -3.052
     - -1,153
     - -0.091 (ff); -0.195 at ss
     - 0
     - 50,855 (routing check)
     -
     - base-7-routing.rst
   * - base-8 (scratch)
     - 69b3a9b (freeze)
     - global routing with placement density 0.50 and layer adjustments 0.45, 0.35, 0.1, 0.1 (stopped on overflow)
     - +0.175 (after the tree)
     - 0
     - 0.041
     - 304 (119 gcells, east of the core)
     - not routed
     -
     - base-7-routing.rst
   * - base-7
     - 69b3a9b (freeze)
     - final layout (route, ECO stage with its route capped at iteration 0, fill, GDS): whole sign-off run with ``--record``
     - -4.502
     - -797
     - -0.204 (ff); -0.239 at tt
     - 0
     - 46,712 (routing check); 62,604 drc markers
     - 1,533,520 (sign-off's cell area)
     - base-7-routing.rst
   * - base-9a (scratch)
     - 69b3a9b (freeze)
     - global routing, density 0.50 routability-driven, adjustments 0.45, 0.35, 0.1, 0.1 (stopped on overflow)
     - +0.030 (after the tree)
     - 0
     - 0.039
     - 109 (met3 66, met4 41, met2 2)
     - not routed
     -
     - base-9-trials.rst
   * - base-9b (scratch)
     - 69b3a9b (freeze)
     - global routing, density 0.45, adjustments 0.45, 0.35, 0.1, 0.1 (stopped on overflow)
     - +0.242 (after the tree)
     - 0
     - 0.042
     - 342 (207 gcells, bay above ``u_surv1``)
     - not routed
     -
     - base-9-trials.rst
   * - base-9c (scratch)
     - 69b3a9b (freeze)
     - detailed placement failed (DPL-0036) on a 30% density limit over the bay
     -
     -
     -
     -
     - not routed
     -
     - base-9-trials.rst
   * - base-9d (scratch)
     - 69b3a9b (freeze)
     - global routing of base-9b's placement, adjustments 0.45, 0.35, 0, 0
     - -0.671 (global-route parasitics)
     - -10.9
     - 0.001
     - 0
     - not routed
     -
     - base-9-trials.rst
   * - final-1
     - base with eco/final.patch of e12bc07
     - synthesis
     -
     -
     -
     -
     -
     - 1,097,335 synthesized (119,548 cells), +5.35% on the base
     - final-1-synthesis.rst
   * - base-9d (scratch)
     - 69b3a9b (freeze)
     - detailed routing to the router's own end (2 h 8 min, 8 threads); antenna round 1 converged again (208 to 42 nets over a ratio), round 2 stopped unsaved
     - -1.059 (global-route parasitics, after antenna repair)
     - -15.8
     - 0.007
     - 0
     - 0 router violations after iteration 22
     -
     - base-9-trials.rst
   * - base-10 (scratch)
     - 990ba86 (flow of 8e82701)
     - global routing and antenna repair (``make THREADS=4 groute`` from an empty build, 72 minutes)
     - -0.932 (+0.055 after the tree, +0.429 after placement)
     - -23.9
     - -0.023 (1 endpoint); +0.045 after the tree
     - 0 (45.4% usage)
     - not routed
     - 5.66% over the synthesized area in global placement
     - base-9-trials.rst
   * - base-11 (scratch)
     - 990ba86 (flow of becdf23)
     - global routing with the clock tree of 55ac869 (``make THREADS=4 groute``, stopped in antenna repair)
     - +0.030 (after the tree)
     - 0
     - 0.038 (49 hold buffers)
     - 0 (45.4% usage)
     - not routed
     - 224 read-data buffers
     - base-9-trials.rst
   * - base-12 (scratch)
     - 990ba86 (flow of becdf23, from base-11's clock tree)
     - detailed routing converged with 0 router violations after iteration 28 (3 h 11 min at 8 threads); first antenna round converged again (188 to 47 nets over a ratio), second round running at this commit
     - -0.146 on global-route parasitics, -0.997 after antenna repair there
     - -4.3 (after antenna repair)
     - -0.061 (49 endpoints)
     - 0 (45.4% usage)
     - 0 router violations before the antenna rounds
     - 7.95 m of wire, 20,424 diodes at global routing
     - base-12-routing.rst
   * - final-2
     - final revision (``eco/final.patch`` of 5268fc4)
     - clock tree (``make final_flow`` from an empty build), stopped on the clock budgets: ``clk`` skew 0.559 ns at ss and 0.237 ns at ff
     - +0.444 (+0.737 after placement)
     - 0
     - 0.033 (117 hold buffers)
     - not routed
     - not routed
     - 119,207 cells synthesized, 46.0% utilization with the tree, 0 moved pins
     - final-2-layout.rst
   * - gp-fast (scratch)
     - 990ba86 (flow of 641410a, global placement not timing-driven)
     - global routing, stopped on 262 overflow; clock budgets missed (0.655 ns ss)
     - +0.020 after the tree (-0.542 after placement)
     - 0
     - 0.045
     - 262 (50.8% usage)
     - not routed
     - global placement 2.5 min against about 50
     - gp-fast-trial.rst
   * - grt-lock (scratch)
     - 990ba86 (flow of 511c943, from base-11's clock tree)
     - global routing with the antenna diodes placed around locked cells
     - -0.086 after antenna repair (-0.997 in base-12), technology LEF wire models
     - -0.4
     - -0.092 (17 endpoints)
     - 0 (45.4% usage)
     - not routed here
     - 19,113 diodes; 2,578 nets rerouted in the first iteration (40,749 in base-12)
     - base-13-routing.rst
   * - base-13 (scratch)
     - 990ba86 (flow of 511c943, from grt-lock's database)
     - detailed routing converged with 0 router violations after iteration 21 (1 h 52 min at 8 threads); ECO stage stopped in its incremental global route; whole sign-off run without the ECO stage
     - -5.062 at sign-off (extracted); the flow's estimate had read -0.086
     - -1,593
     - -0.604 at ss, -0.343 at tt, -0.213 at ff
     - 0 (45.4% usage)
     - 0; sign-off's routing, drc and lvs pass
     - 7.78 m of wire; 187 nets over an antenna ratio; wire models fitted to its extraction (309ac63)
     - base-13-routing.rst
   * - final-3
     - final revision (``eco/final.patch`` of 4e813b6 to 511c943)
     - clock tree as final-2 (budgets missed, now a warning); global routing with no overflow (48.3%, 42 extra iterations); detailed routing stopped after iteration 0 (109,028 violations) once the wire models were found wrong
     - -1.115 after antenna repair (technology LEF wire models)
     - -3.5
     - -0.324 (99 endpoints)
     - 0 (48.3% usage)
     - not routed
     - 17,449 diodes; the antenna repair's reroute looped until allowed to leave overflow (0e78fbc)
     - base-13-routing.rst
   * - base-14 (scratch)
     - 990ba86 (flow of 309ac63 from an empty build, fitted wire models; global routing at b9d0bfd)
     - global routing with antenna repair; not routed (detours after the repair)
     - -0.087 after the tree; -2.189 on global-route parasitics, -3.944 after antenna repair
     - -556 (after antenna repair)
     - -0.396 (197 endpoints) after antenna repair; 603 hold buffers in the clock stage
     - 0 (60.1% on met1)
     - not routed
     - 50.9% utilization with the tree; ``clk`` skew 1.202 ns at ss; 12,384 diodes
     - base-14-placement.rst
   * - final-4
     - final revision (``eco/final.patch`` on the flow of 309ac63, fitted wire models)
     - clock tree; global routing running at this record
     - -1.153 after the tree
     - -30.5
     - -0.131 (359 hold buffers)
     - 
     - not routed
     - 53.4% utilization with the tree; ``clk`` skew 1.039 ns at ss
     - base-14-placement.rst
   * - register-names (scratch)
     - 309ac63 (synthesis of 5864181)
     - floorplan, for sign-off's ``rtl`` check on the synthesized netlist: registers pass (1,795 of 13,697 differed before)
     -
     -
     -
     - not routed
     - not routed
     - 1,041,732 synthesized (112,546 cells)
     - register-names.rst

   * - eco-b13 (scratch)
     - 990ba86 (base-13's route; flow of 8788cc3, then dd7aebf)
     - ECO stage on extracted parasitics; stopped in its detailed route after iteration 1 (94,277 then 22,752 violations)
     - -5.035 extracted; -2.686 after repair_design, -0.909 after setup repair
     - -176 after setup repair
     - 0.050 after repair (57 hold buffers)
     - left to the detailed router (whole global route, about 15 min)
     - not converged
     - 13,010 cells new or resized, 24,971 nets routed again; the incremental global route did not end
     - base-15-trials.rst
   * - base-15a (scratch)
     - 5864181 synthesis (flow of 8788cc3: weighted wire model, resistance-aware global routing, feeds sized by load; density 0.45)
     - global routing with antenna repair; not routed
     - -1.243 after the tree; -1.750 on global-route parasitics, -1.755 after antenna repair
     - -329 (after antenna repair)
     - -0.142 (292 endpoints) after antenna repair
     - 0 (59.4% on met1, 6 min)
     - not routed
     - 52.5% utilization with the tree; ``clk`` skew 0.832 ns at ss
     - base-15-trials.rst
   * - base-15b (scratch)
     - 5864181 synthesis (as base-15a, density 0.55; global routing again without antenna repair, 677e785)
     - global routing; detailed routing at 10 threads stopped unconverged after iteration 8
     - -0.820 after the tree; -1.513 on global-route parasitics (-4.916 after the antenna repair that is now off)
     - -262
     - -0.122 (198 endpoints)
     - 0 (54.0% on met1, 17 min)
     - 119,029, 71,455, 67,113, 30,143, 18,702, 13,587, 10,925, 9,139 and 7,597 after iterations 0 to 8
     - 51.5% utilization with the tree; ``clk`` skew 0.834 ns at ss
     - base-15-trials.rst
   * - base-15c (scratch)
     - 5864181 synthesis (as base-15a, routability-driven placement without timing at 0.60, repair in the placement stage)
     - global routing stopped after 42 extra rounds (30 min)
     - -1.315 after detailed placement, -2.133 after the tree (repair capped at 200 moves)
     - -572
     - -0.117 (259 endpoints)
     - not removed when stopped
     - not routed
     - 48.6% utilization with the tree; ``clk`` skew 0.989 ns at ss
     - base-15-trials.rst
   * - base-15d (scratch)
     - 5864181 synthesis (as base-15b, with the timing-driven placement's repairs virtual and repair in the placement stage)
     - global placement (102 min at 4 threads, 5.12 m HPWL, no cell added); placement stage's repair_design (+7.5% area); stopped in its setup repair
     - -16.706 after global placement, -2.359 after repair_design
     - -3,945
     - 
     - not routed
     - not routed
     - 
     - base-15-trials.rst
   * - final-5 (scratch)
     - final revision (``eco/final.patch`` on the flow of c5515d1, density 0.45)
     - clock tree; global routing stopped for base-15b's route
     - -1.065 after the tree
     - -129
     - -0.094 (47 endpoints) after the tree; 209 hold buffers
     - not measured
     - not routed
     - 54.8% utilization with the tree; ``clk`` skew 1.193 ns at ss
     - base-15-trials.rst
   * - base-15b route (scratch)
     - 5864181 synthesis (base-15b's global route, detailed routing again at 8 threads with the flow of d504302)
     - detailed routing, stopped unconverged after iteration 14
     - as base-15b
     - 
     - 
     - 0
     - 119,029, 71,455, 67,113, 30,143, 18,702, 13,587, 10,925, 9,139, 7,597, 5,990, 3,600, 2,624, 2,022, 1,710 and 1,519 after iterations 0 to 14 (the 13th and 14th took 40 and 36 minutes)
     - 
     - base-16-trials.rst
   * - base-16 (scratch)
     - 5864181 synthesis (flow of 1af8381 from base-15d's global placement: repair virtual in global placement, repair and setup repair after it, density 0.55)
     - global routing, stopped by the stage on overflow
     - -0.646 after detailed placement, -1.061 after the tree
     - -167
     - -0.056 (28 endpoints)
     - 9,479 after 75 extra rounds (2 h 15 min); 41,877 in the first pass
     - not routed
     - 47.9% utilization with the tree; ``clk`` skew 0.772 ns at ss
     - base-16-trials.rst
   * - grt-repair (scratch)
     - base-15b's tree, global routing, repair on its parasitics, second whole global route (4 threads)
     - global routing twice
     - -1.513 on the first global route, -2.715 after repair_design, -1.118 on estimates after the repairs, -1.774 on the second global route
     - -179
     - 0.014
     - 0 in both routes
     - not routed
     - 3,488 cells new or resized
     - base-16-trials.rst
   * - final-6 (scratch)
     - final revision (``eco/final.patch`` on the flow of 1af8381, density 0.55)
     - global routing, stopped by the stage on overflow
     - -1.109 after setup repair, -1.354 after detailed placement, -1.394 after the tree
     - -163
     - -0.167 (61 endpoints)
     - 25,759 after 64 extra rounds (2 h); 48,489 in the first pass
     - not routed
     - 50.1% utilization with the tree; ``clk`` skew 1.509 ns at ss
     - base-16-trials.rst
   * - base-17 (scratch)
     - 5864181 synthesis (flow of 1af8381 at density 0.51)
     - clock tree; global routing stopped in its extra rounds
     - -0.884 after setup repair, -1.031 after detailed placement, -1.326 after the tree
     - -219
     - -0.046 (46 endpoints)
     - 35,735 in the first pass
     - not routed
     - 48.3% utilization with the tree; ``clk`` skew 0.731 ns at ss
     - base-16-trials.rst
   * - base-19 (scratch)
     - 5864181 synthesis (flow of ed22a53: re-spread before any legalization, slew limit 0.5 ns)
     - placement stage, stopped on the placement check (224 read-data buffers held unlegalized)
     - -1.895 after the one setup repair (capped)
     - -46
     -
     -
     - not routed
     - +7.5% in the electrical repair
     - base-19-trials.rst
   * - base-19b (scratch)
     - 5864181 synthesis (flow of e5f5cc8: two setup repairs around the re-spread, 0.5 ns)
     - clock tree, stopped in its repair
     - -0.858 after detailed placement, -1.516 after the tree
     - -353 after the tree
     - -0.164 after the tree
     -
     - not routed
     - HPWL 6.29 m
     - base-19-trials.rst
   * - final-7 (scratch)
     - final revision (flow of e5f5cc8, 0.5 ns)
     - global routing, stopped in its extra rounds
     - -0.307 after detailed placement, -0.935 after the tree
     - -131
     - -0.076 (26 endpoints)
     -
     - not routed
     - 51.3% utilization with the tree; ``clk`` skew 0.954 ns at ss
     - base-19-trials.rst
   * - base-20 (scratch)
     - 5864181 synthesis (flow of f97037d: slew limit 1.0 ns, 4 threads)
     - global routing, stopped by the stage on overflow
     - -0.061 after detailed placement, -0.573 after the tree, -1.879 after its capped repair
     - -62
     - -0.077 (95 endpoints)
     - 3 after 100 extra rounds (41 min); 30,893 in the first pass
     - not routed
     - 43.3% utilization with the tree (every floorplan item passes); ``clk`` skew 0.785 ns at ss
     - base-19-trials.rst
   * - b20c (scratch)
     - base-20's placement (flow of ce58b53: uncapped setup repairs)
     - global routing, stopped by the stage on overflow
     - -0.469 after the tree
     - -10
     - -0.077 (87 endpoints)
     - 1 after 100 extra rounds (39 min at 8 threads)
     - not routed
     -
     - base-19-trials.rst
   * - base-21 (scratch)
     - 5864181 synthesis (flow of 3a7fa39 from base-20's stitched database, 8 threads)
     - clock tree; global routing with 200 extra rounds (a63832b) stopped by the stage on an overflow of 9 after 80 rounds
     - -0.001 after detailed placement, -0.48 after the tree
     - -16.5
     - -0.021 (20 endpoints)
     -
     - not routed
     - 43.3% utilization with the tree (every floorplan item passes); ``clk`` skew 0.763 ns at ss
     - base-19-trials.rst
   * - final-8 (scratch)
     - final revision (flow of 3a7fa39, 4 threads)
     - detailed routing, 64,116 violations after iteration 2 when stopped
     - -0.323 after detailed placement, -0.384 after the tree, -1.733 on global-route parasitics
     - -10.7 after the tree, -627 on the global route
     - -0.047 (28 endpoints) after the tree, -0.147 on the global route
     - 0 after 36 extra rounds
     - not converged
     - 45.8% utilization with the tree (every floorplan item passes); ``clk`` skew 0.810 ns at ss
     - base-19-trials.rst
   * - base-22 (scratch)
     - base-21's tree database, global routing with 0.30 off met2 (75ed3a4, 8 threads)
     - detailed routing, 41,506 violations after iteration 3 when stopped
     - -2.594 on global-route parasitics
     - -792
     - -0.181 (118 endpoints)
     - 0 after 47 extra rounds
     - not converged
     - 43.3% utilization with the tree
     - base-19-trials.rst
   * - final-9 (scratch)
     - final revision (final-8's tree database, flow of 18afb19, 4 threads)
     - global routing with repair and incremental routes, stopped by the stage on an overflow of 33 after the second round
     - -1.704 on the first route, -1.129 estimated after the sizing round, -3.628 after its incremental route
     - -256 (485 endpoints) after the first round
     - -0.908 after the first round (a rerouted clock net of 0.714 pF)
     - 33 (second round's incremental route)
     - not routed
     - 3,051 cells resized in the first round, 35,495 nets routed again
     - base-22-routing.rst
   * - base-23 (scratch)
     - base-21's tree database (flow of 58bb201, 8 threads; detailed routing at 4)
     - global routing with the repair in its own session: sizing and pin swaps, whole new route
     - -2.594 on the first route, -2.227 on the new route
     - -792 to -143 (1,149 to 495 endpoints)
     - -0.181 to -0.224 (140 endpoints)
     - 0 after 47, then 66 extra rounds (46.1% usage)
     - 131,674 after iteration 0 (4 threads), stopped with the session
     - 1,756 cells resized, 1,205 moved by legalization
     - base-22-routing.rst
   * - final-10 (scratch)
     - final revision (final-8's tree database, flow of 58bb201, 4 threads)
     - global routing with the repair in its own session; detailed routing
     - -1.704 on the first route, -1.149 on the new route
     - -597 to -56.7 (1,187 to 350 endpoints)
     - -0.152 to -0.155 (160 endpoints)
     - 0 after 36, then 24 extra rounds (47.0% usage)
     - 119,498 and 70,083 after iterations 0 and 1 (4 threads), stopped with the session
     - 2,473 cells resized
     - base-22-routing.rst
   * - base-22 route (scratch)
     - base-22's global route (75ed3a4); detailed routing at 8 threads
     - detailed routing: iterations 0 to 10 by a scratch script (the route stage's call with ``-droute_end_iter 10``, 3 h 24 min), saved; continued by the route stage of 501a9ff from that database
     - -2.594 on global-route parasitics
     - -792
     - -0.181
     - 0
     - 133,023, 87,225, 82,958, 41,506, 24,604, 18,581, 14,973, 12,718, 10,555, 8,996 and 5,254 after iterations 0 to 10; second chunk (route stage) 5,262, 5,262, 5,262, 5,048, 4,736, 4,456, 4,337, 4,264, 4,173 and 4,059 after its iterations 0 to 9 (72 minutes), saved; third chunk stopped with the session
     - 43.3% utilization with the tree
     - base-22-routing.rst
   * - base-22 route, one call (scratch)
     - base-22's saved route (4,059 after the second chunk); one uninterrupted router call with snapshots (138f18a's way), 14 threads on 7 then 11 cores
     - detailed routing, stopped in iteration 14 at the session's end; snapshot after iteration 13 kept
     - -2.594 on global-route parasitics
     - -792
     - -0.181
     - 0
     - 4,063 three times, 3,965, 3,928, 3,886, 3,766, 3,689, 3,562, 3,475, 2,848, 2,421, 1,929 and 1,638 after iterations 0 to 13 (iterations 10 to 13: 23, 27, 44 and 61 minutes); a stepped run of iteration 13 from the snapshot after 12 (4 threads): check 1,929, then 1,724
     - 43.3% utilization with the tree
     - base-22-routing.rst
   * - base-23 route (138f18a)
     - base-23's global route (58bb201); route stage of 138f18a from scratch, 8 threads
     - detailed routing, stopped in iteration 10 at the session's end; snapshot after iteration 9 kept
     - -2.227 on global-route parasitics
     - -143
     - -0.224
     - 0
     - 131,674, 84,908, 81,509, 40,437, 26,223, 19,458, 15,319, 12,923, 10,723 and 9,165 after iterations 0 to 9
     - 43.3% utilization with the tree
     - base-22-routing.rst
   * - final-10 route (18d74f2)
     - final revision, final-10's global route (58bb201); route stage of 18d74f2 from scratch, 6 threads at low priority
     - detailed routing, stopped in iteration 3 at the session's end; snapshot after iteration 2 kept
     - -1.149 on global-route parasitics
     - -56.7
     - -0.155
     - 0
     - 119,498, 70,083 and 66,726 after iterations 0 to 2
     - 45.8% utilization with the tree
     - base-22-routing.rst
   * - base-24
     - 51eb29a (the mends); flow of f53c5e1 at fc3a63d, make from an empty build, 6 threads
     - detailed routing, continued from its snapshot after iteration 0; not converged
     - -0.838 on global-route parasitics (-0.296 after the tree)
     - -52.7
     - -0.099
     - 0
     - 132,183 after iteration 0 (61 minutes); 77,476 after iteration 3 (2 hours 40 minutes); 38,302 after iteration 4 (about 70 minutes); snapshot after iteration 4 kept
     - 43.5% utilization with the tree
     - base-24-layout.rst
   * - final-11
     - final revision of 51eb29a; flow of f53c5e1 at fc3a63d, make from an empty build, 6 threads
     - detailed routing, continued from its snapshot after iteration 0, stopped after iteration 3 with its snapshot kept
     - -1.303 on global-route parasitics (-0.616 after the tree)
     - -44.4
     - -0.102
     - 0
     - 122,637 after iteration 0 (53 minutes); 62,582 after iteration 3 (2 hours 15 minutes)
     - 45.7% utilization with the tree
     - base-24-layout.rst
   * - base-25
     - 51eb29a; base-24's stitched database, flow with free sites beside pin-dense cells (22f2bff), 3 threads to placement, 8 after
     - detailed routing, stopped in iteration 1 at the session's end
     - -0.593 on global-route parasitics (+0.013 after placement, -0.254 after the tree)
     - -32.1
     - -0.094
     - 0
     - 126,776 after iteration 0 (38 minutes at 8 threads); snapshot kept
     - 43.5% utilization with the tree
     - base-25-trials.rst
   * - base-24 (continued)
     - 51eb29a; flow of f53c5e1 at fc3a63d, from the snapshot after iteration 4, 8 threads
     - detailed routing, not converged when the session ended; snapshot kept
     - as base-24
     -
     -
     - 0
     - 38,302 before, 17,428 after iteration 7, 6,518 after 11, 3,213 after 16, 1,445 after 20, 1,130 after 23 (5 hours 45 minutes)
     - 43.5% utilization with the tree
     - base-24-layout.rst
   * - final-11 (continued)
     - final revision of 51eb29a; flow of f53c5e1 at fc3a63d, from the snapshot after iteration 3, 6 threads
     - detailed routing converged (0 violations after iteration 27, 3 hours 45 minutes); ECO stage's repair, whole global route and detailed route, which stopped on DRT-0206 after its iteration 3 (3,366 violations)
     - -0.943 extracted before the ECO's repair, -0.207 after it (the repair's own figure)
     - -24.9 before, -11.1 after
     - -0.057 before (17 endpoints), +0.050 after 370 hold buffers
     - 0 (route); the ECO's global route left congestion to the detailed router
     - 18,368 after iteration 4 ... 291 after iteration 13 ... 0 after iteration 27; the ECO's route 47,804, 11,233 and 9,838 after iterations 0 to 2
     - 1,084 cells new or resized in the ECO, 2,642 nets routed again
     - base-24-layout.rst

   * - base-26
     - 51eb29a (the mends); flow of 46170bf (base-25's free sites, the ECO stage's mends), ECO stage of a7ae718, make from an empty build, 8 threads
     - detailed routing converged (0 violations after iteration 21, 2 hours 34 minutes); the ECO stage's repair done and its detailed route converged (0 after its iteration 11); its first antenna round stopped on DRT-0352 (guides congested after repair_antennas)
     - -0.256 on its second global route (-0.364 after the tree); -0.528 extracted before the ECO's repair, -0.052 after it (the repair's own figure)
     - -17.8 on the global route; -5.76 extracted
     - -0.094 on the global route; -0.075 extracted, +0.050 after 275 hold buffers
     - 0
     - 107,291 after iteration 0 (14 minutes), 1,345 after 8, 92 after 15, 0 after 21; the ECO's route 33,846 after its iteration 0, 0 after 11
     - 43.7% utilization with the tree; 855 cells new or resized in the ECO, 2,064 nets routed again
     - base-26-layout.rst
   * - final-12
     - final revision of 51eb29a; flow of 46170bf, ECO stage of a7ae718, make from an empty build, 6 threads
     - detailed routing converged (0 violations after iteration 22); no ECO result
     - -0.670 on its second global route (-0.230 after the tree)
     - -40.7
     - -0.130
     - 0
     - 116,408 after iteration 0, 1,492 after iteration 9, 0 after 22
     - 45.8% utilization with the tree
     - base-26-layout.rst
   * - base-27
     - 51eb29a (the mends); flow of e040946 (46170bf's to the route), ECO stage of 954d935, make from an empty build, 14 threads
     - first global route, stopped with overflow after 86 of 200 extra rounds
     - -0.094 after placement, -0.243 after the tree
     - -9.46 after the tree
     - -0.029 after the tree
     - 30,854 in a scratch first pass; not removed after 86 extra rounds
     -
     - 43.6% utilization with the tree
     - base-27-layout.rst
   * - final-13
     - final revision of 51eb29a; flow of e040946, ECO stage of 954d935, make from an empty build, 6 threads to the global route and 14 from the detailed route
     - detailed routing, iteration 2 at the landing
     - -0.554 after placement, -0.629 after the tree, -1.287 on its second global route
     - -64.3 on the global route
     - -0.091 on the global route
     - 0
     - 115,498 after iteration 0 (21 minutes 44 seconds), 63,983 after iteration 1
     - 45.8% utilization with the tree
     - base-27-layout.rst
   * - base-28a
     - 51eb29a (the mends); flow of 954d935, make from an empty build at a36a327, 8 threads
     - global route, stopped: the re-spread's routability rounds kept 29.2% of inflation
     - -16.494 after placement, -4.402 after the tree
     - -3,051 after placement, -907 after the tree
     - -0.069 after the tree
     -
     -
     - HPWL 7.44 m after the re-spread, against 5.67 m before it
     - base-28-layout.rst
   * - base-28b
     - 51eb29a; flow of f7fa13a (re-spread by density alone) from base-28a's stitched database, 8 threads
     - first global route: overflow 6 after 115 extra rounds (GRT-0230), the stage stopped; checkpointed after the tree
     - -0.011 after placement, -0.419 after the tree
     - -19.6 after the tree
     - -0.033 after the tree
     - 33,402 in a scratch first pass on the tree database
     -
     - 43.5% utilization with the tree
     - base-28-layout.rst
   * - final-14
     - final revision of 51eb29a; flow of 954d935, make from an empty build at a36a327, 6 threads to the global route and 10 from the detailed route, then 8 from its checkpoint on the next machine; ECO stage's files of 800787b from the second run of its antenna rounds
     - ECO stage, the first antenna round's detailed route
     - -0.496 after placement, -0.71 after the tree, -0.901 on its second global route, -0.751 on the route's extraction, -0.361 after the ECO's repair (its own figure)
     - -44.7 on the global route, -20.1 on the extraction
     - -0.112 on the global route, -0.059 on the extraction, +0.050 after 222 hold buffers
     - 0
     - 115,611 after iteration 0 (20 minutes 29 seconds), 2,042 after iteration 8, 0 after 21; the ECO's route 46,535 after its iteration 0, 0 after 18; the first antenna round's route 94,626 after its iteration 0, 711 after 14, where it was stopped
     - 45.9% utilization with the tree
     - base-28-layout.rst
   * - base-28c
     - 51eb29a; base-28b's tree database, global route and on with the flow of 90c5784 (0.20 off met2), 4 threads; from iteration 2 on 7 threads with the route stage of 1f24125
     - detailed routing
     - -1.715 on the first global route, -0.536 on the second
     - -38.1 on the second global route
     - -0.103 on the second global route
     - 0 after 22 and 24 extra rounds
     - 141,864 after iteration 0 (1 hour 55 minutes), 59,445 after 3 (75 minutes), 46,504 after 4 (40 minutes), 40,076 after 5, 34,420 after 6
     - 43.5% utilization with the tree
     - base-28-layout.rst

``runs/signoff.csv`` is written by ``signoff run signoff/demod.toml --record``
(here by the whole run of base-7's final layout); later whole runs are held
within 2% of it.
