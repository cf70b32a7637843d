Base-28 and final-14: both revisions from empty builds, and the re-spread
=========================================================================

The build cache that held base-27's tree database and final-13's route
snapshots did not come back with the next machine (15 cores at about
2.0 GHz, as the one before). Both revisions were laid out again from empty
builds in one checkout at a36a327 (RTL and constraints of 51eb29a, flow of
954d935), side by side: base-28 with ``make THREADS=8 handoff`` and
final-14 with ``make final_src`` and then ``make THREADS=6 handoff`` in
``build/final/src``. ``eco/final.patch`` applied with no offset or fuzz.

Setup at ss and hold at ff are the flow's own figures after each stage
(placement parasitics up to the tree). Times are wall-clock times.

.. list-table::
   :header-rows: 1

   * - stage
     - base-28, first placement (base-28a)
     - final-14
   * - global placement
     - 74 minutes
     - 93 minutes
   * - electrical repair after placement
     - +2.6% (3,740 buffers, 3,750 cells resized)
     - +2.7% (3,818 buffers)
   * - first setup repair (ns)
     - -1.593 to -0.286 (2 endpoints)
     - -2.593 to -0.077 (3 endpoints)
   * - re-spread, inflation kept
     - 29.2%; legalized HPWL 5.67 m before it, 7.44 m after it
     - 3.89%; HPWL 5.93 m before, 6.25 m after
   * - second setup repair (ns)
     - -30.392 to -16.543 (1,373 endpoints), where it stopped
     - -1.603 to -0.565 (8 endpoints)
   * - placement stage
     - 44 minutes; -16.494 ns (TNS -3,051, 1,349 endpoints)
     - 41 minutes; -0.496 ns (TNS -0.628, 3 endpoints), hold +0.131 ns
   * - clock tree
     - -4.402 ns (TNS -907, 1,115 endpoints), hold -0.069 ns; ``clk``
       skew 1.330 ns at ss and 0.446 ns at ff, latest register 5.023 ns
     - 17 minutes; -0.71 ns (TNS -8.45, 103 endpoints), hold -0.046 ns
       (45 endpoints); ``clk`` skew 0.924 ns at ss and 0.276 ns at ff,
       latest register 4.725 ns

The re-spread of base-28a
-------------------------

The placement stage spreads the repaired cells again with the placer's
routability rounds (``flow/settings/spread.tcl`` before base-28b). Each
round inflates the cells in the tiles that its global route finds
congested and the placer keeps the round whose congestion was least. On
base-28a's placement the rounds read 1.2703, 1.2694, 1.2694, 1.2691 and
1.8900 (the placer's weighted congestion figure), with 5.7%, 8.2%, 13.0%,
19.6% and 48.8% of inflation; from the third round on the fillers were
used up and the placer raised the target density (0.58, 0.69, 1.03). It
went back to the fourth round (GPL-0089), 0.1% less congested than the
first, and kept 29.2% of inflation in all. The legalized HPWL grew from
5.67 to 7.44 m, setup fell from -0.286 to -30.392 ns on paths into
``u_trl.c_two``, and the second setup repair stopped at -16.543 ns.
Earlier re-spreads kept none (base-21), 3.4% (base-19) and 3.89% (final-8
and final-14) (``runs/base-19-trials.rst``). Base-28a's tree stage
recovered to -4.402 ns, and its global route was stopped before its end.

Since base-28b the re-spread spreads by density alone
(``respread_routability 0``): the rounds' congestion figure moved by 0.1%
over 20% of inflation on this placement, so the choice among them follows
noise, and the one placement that kept no inflation before, base-21's,
routed globally with no overflow at the present layer adjustments
(base-22, ``runs/base-19-trials.rst``). Base-28b runs the placement stage
again on base-28's stitched database. Final-14 was placed with the
routability rounds and goes on as it is.

Sign-off's sdc items in an early run
------------------------------------

``signoff run signoff/demod.toml --early`` on base-28's stitched database
(signoff 1.6d): lock, placement, constrained and exceptions pass, and sdc
passes 19 of 21 items; derate/func and derate/shift fail with the same
words as before ("the derate helps, by 10%"), so the tool rows stand.

Global routes
-------------

Final-14's global-route stage took 29 minutes (18:30 to 18:59 UTC) at 6
threads: its first route ended without overflow after 20 extra rounds
(-1.468 ns, TNS -526, hold -0.112 ns), the sizing on its parasitics
resized 2,658 cells and swapped pins on 732, and the second route ended
without overflow after 20 extra rounds: -0.901 ns (TNS -44.7, 318
endpoints), hold -0.112 ns (108 endpoints). The antenna check on it found
1,479 nets (2,546 pins), left to the ECO stage's rounds.

Base-28b's first global route began at 19:25 UTC. A scratch first pass of
the router (no extra rounds, 13 s) on its tree database left an overflow
of 33,402 (met1 6,361, met2 14,746, met3 4,765, met4 7,530), against
base-27's 30,854. Of the overflow, 12% lies in the 200 um square at x
1,200, y 1,200 um, 10% at x 1,600, y 1,600 and 8% at x 1,600, y 1,400, all
in ``u_trl``'s clusters, and gcells in vertical bands over the SRAMs
``u_pbuf.u_bank0`` (west edge) and ``u_trb.u_surv1`` (east edge) are over
capacity too. ``runs/base-28-congestion.png`` (``scripts/layout_png.py`` with
CONGESTION set to that pass's report) draws each gcell over capacity
black.

Base-28b's first global route went on for 115 of its 200 extra rounds and
ended at 20:45 UTC (1 hour 20 minutes) with GRT-0230, the router's limit
on rounds that raise the overflow, and an overflow of 6 (met3 1, met4 5;
usage 49.3%), with GRT-0704 proposing to take 18% off met2 instead of 30%.
The stage stops on any overflow (``flow/groute.tcl``), so base-28b ends
with its tree database. Base-27's route, on the same flow to the tree, was
stopped with overflow after 86 rounds; base-26's ended without overflow.

Final-14's detailed route
-------------------------

The route stage started at 19:10 UTC at 6 threads and was started again at
19:13 at 10 threads, from its stage input, when cores were free while the
base was placed. The router's counts (DRT-0199) after each iteration, with
final-12's (6 threads, converged after iteration 22) beside them:

.. list-table::
   :header-rows: 1

   * - iteration
     - final-14 (10 threads)
     - final-12
   * - 0
     - 115,611 (20 minutes 29 seconds)
     - 116,408
   * - 1, 2
     - 63,938, 59,304
     - 64,787, 61,873
   * - 3, 4, 5
     - 19,890, 8,255, 4,946
     - 20,580, 9,251, 5,174
   * - 6, 7, 8
     - 3,462, 2,572, 2,042 (iteration 8 ended at 21:22 UTC)
     - 3,203, 2,395, 1,954

Checkpoints
-----------

The session ended before either layout reached its ECO stage, so both build
folders were archived with ``scripts/checkpoint.sh`` into ``checkpoints/``:
base-28b with its tree database (``8_cts.odb``), final-14 with its global
route (``9_groute.odb``) and the route snapshot after iteration 8.
``checkpoints/README.rst`` says how to go on from them.

Base-28c: global route with 0.20 off met2
-----------------------------------------

The next machine (15 cores at about 2.0 GHz) restored both checkpoints into
an empty build. The router had proposed 18% off met2 (GRT-0704) where the
flow took 30%, and base-28b's overflow of 6 lay on met3 and met4 in
``u_trl``'s clusters, while met3 and met4 were only 46% and 37% used over
the block. met2 runs the same way as met4, so more met2 tracks take
vertical demand off met4 where the clusters cross. 90c5784 takes 0.20 off
met2 (``flow/settings/groute.tcl``), and base-28c ran the global-route
stage again on base-28b's tree database at 4 threads:

.. list-table::
   :header-rows: 1

   * - route
     - base-28b (met2 0.30)
     - base-28c (met2 0.20)
   * - first route
     - overflow 6 after 115 extra rounds (1 hour 20 minutes), stopped
     - no overflow after 22 extra rounds (13 minutes 48 seconds), 10.44 m
       of wire against 11.27 m, met1 to met4 54.8%, 47.3%, 41.4% and
       28.6% used
   * - setup on the first route
     -
     - -1.715 ns (TNS -753, 1,184 endpoints), hold -0.106 ns
   * - sizing on its parasitics
     -
     - 2,115 cells resized, pins swapped on 422
   * - second route
     -
     - no overflow after 24 extra rounds (12 minutes 12 seconds); -0.536 ns
       (TNS -38.1, 269 endpoints), hold -0.103 ns (90 endpoints)

Base-26's second route, at 0.30 on another placement, read -0.256 ns.
Base-28c's detailed route then started at 4 threads and found 141,864
violations after iteration 0 (1 hour 55 minutes), against 107,291 for
base-26 and 115,611 for final-14 at 0.30, and 99,788 after iteration 1
(1 hour 33 minutes), against 64,787 for final-12. Whether the freer met2
costs the detailed route its convergence is not known yet.

Final-14: route and ECO stage
-----------------------------

Final-14's route went on in ``build/final/src`` at 8 threads from its
snapshot after iteration 8 (2,045 violations on reading it), one stepped run
for the rest of the schedule, and converged: 1,541, 738, 475, 278, 213, 125,
95 and 58 violations after iterations 9 to 16, iteration 17 (which rips up
every net) passed over, then 39, 37, 37 and none after iteration 21, in 47
minutes. The antenna check on the route found 1,313 nets (2,074 pins) over
a ratio.

The ECO stage extracted the route at both corners and read setup -0.751 ns
at ss (TNS -20.1, 128 endpoints) and hold -0.059 ns at ff (75 endpoints).
The electrical repair resized 391 cells and inserted 183 buffers in 559 nets
(560 slew and 3 capacitance misses); the setup repair (61 resized, 66
clones, 83 pin swaps) left -0.361 ns with 8 endpoints failing, its own
figure, and the hold repair inserted 222 buffers, after which hold stood at
+0.050 ns. 919 cells were new or resized and 2,533 nets lost their wires.
After the whole global route the detailed route of those nets converged in
one call, in about two hours at 8 threads: 46,535, 8,656, 6,969, 2,849,
1,369, 837, 622, 487, 371, 324, 194 and 160 violations after iterations 0
to 11, then 93, 68, 62, 62, 7, 8 and none after iteration 18. The antenna
check on that route found 1,363 nets (2,179 pins) over a ratio. The first
antenna round inserted 4,276 diodes, legalized 1,122 cells and routed the
whole design globally again (954d935), and its detailed route started at
about 18:39 UTC without the stop of base-26's first round (DRT-0352); it
had 0 violations at 10% of iteration 0 when the session ended. Both build
folders were archived again (``checkpoints/README.rst``): base-28c after
iteration 1 of its route, final-14 with its converged route and the ECO
route's snapshot after iteration 17.

Base-28c's route and final-14's first antenna round, continued
---------------------------------------------------------------

The next session ran on the same machine, whose build folder had been kept,
in a new checkout of 3709bfe. Both layouts went on from the build as it
stood.

The base's synthesis stamp hashed the whole of ``design.json``, whose
bench run list 87d5c99 had changed, so ``make handoff`` would have laid
the base out again from synthesis. Synthesis reads only the file list, and
no RTL file, ``flow/synth.tcl`` or synthesis setting had changed since
51eb29a, before base-28b's synthesis. 876ce17 makes the stamp hash the file
list alone; the base's build got that stamp once by hand, with its old
date.

Final-14 went on at 8 threads in ``build/final/src``. The ECO stage
extracted the route again, found the same key and went on from the ECO
route's snapshot after iteration 17 (8 violations) with iteration 18,
which ended with none, as before. The antenna check found 1,363 nets (2,179
pins). In the first antenna round, ``repair_antennas`` inserted 4,276
diodes and legalized 1,122 of them, which took 46 minutes (22:19 to 23:05
UTC). The whole global route that followed ended with congestion
(GRT-0115), and the detailed route began at about 23:24 UTC without
DRT-0352. Its counts after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 94,626
     - 23.8
   * - 1, 2, 3
     - 17,246, 14,003, 6,176
     - 12.1, 9.3, 13.1
   * - 4, 5, 6
     - 3,370, 2,499, 1,998
     - 8.1, 5.1, 3.7
   * - 7, 8, 9
     - 1,706, 1,556, 1,448
     - 5.2, 4.6, 6.3
   * - 10, 11
     - 1,190, 995
     - 8.5, 8.4
   * - 12, 13, 14
     - 867, 787, 711
     - 8.8, 31.2, 24.8

The late iterations kept about one and a half of the 8 cores busy (45
minutes of processor time in iteration 13's 31), and the round would not
have ended before this session's landing. Nothing of a round was kept: a
stop anywhere in the rounds sent the stage's next run back to the ECO
route's snapshot, and the next round to its repair again. 800787b saves the
ECO's converged route and each round's (``10_eco.round-N.odb``) and keeps
snapshots of each round's route, so that a stopped stage goes on with the
round it was in. Final-14's stage was stopped after iteration 14, and
``flow/eco.tcl`` and ``flow/eco_common.tcl`` of 800787b were copied into
its ``build/final/src/flow`` by hand; the rest of its flow stays that of
a36a327 (its global route at 0.30 off met2). The stage then ran again from
the ECO route's snapshot.

Base-28c's route went on from its snapshot after iteration 1 at 7 threads,
one stepped run at a time (``flow/snapshots.tcl``). The check step of the
first run counted 99,828 violations on the snapshot, iteration 2 (which
rips up all nets) was passed over, and iteration 3 left 59,445 in 75
minutes. The check step of the next run, on that snapshot, stopped the
stage on DRT-1231 (``Pin u_regs.pkt_count\[3\]$_DFFE_PN0P_/RESET_B does
not have access point``); pin access had found 4 pins without an access
point in every run of this route, the first included. The route stage had
no retry, and the ECO stage's could not have served: the router's error
returns only its id, ``DRT-1231``, and the text with the pin goes only to
the log, so the retry's pattern never matched. A first change that called
the ECO stage's retry from the route stage stopped the same way. 1f24125
reads the pin from the router's log (OpenROAD's ``tee`` into
``router.log``), counts a pin's tries over the stage's runs, and calls the
retry from the route stage. Its next run took the wires off the
instance's six nets, saved the snapshot again, and the run after it
counted 59,514 violations on it and left 46,504 after iteration 4 (40
minutes) and 40,076 after iteration 5; the next run counted 40,098 on that
snapshot and left 34,420 after iteration 6. The stage stood idle for about 55 minutes between the stop and
the first change.

The violations after iteration 3 (the router's report, 20,197 markers
listed) lie in ``u_trl``'s clusters: 5,640 in the 200 um square at x 1,600,
y 1,600 um, 2,441 at x 1,800, y 1,600, 2,076 at x 1,600, y 1,400 and 1,730
at x 1,400, y 1,600, where base-28b's first global-route pass overflowed
most. Against final-14 (0.30 off met2, another placement), which went from
19,890 to 8,255 in its iteration 4, base-28c removed 22% of its violations
in the same iteration.

In that run (02:29 UTC) the stage extracted the route again, found the same
key, went on from the ECO route's snapshot after iteration 17 and ended
iteration 18 with no violation, as twice before; it saved the converged
route as ``10_eco.round-0.odb`` and began the first antenna round (1,363
nets, 2,179 pins). It was stopped at 02:50 UTC in that round's
``repair_antennas`` and made again: the new run read ``10_eco.round-0.odb``
("eco: goes on with antenna round 1") and its antenna check found the same
1,363 nets, so the ECO route was not made again. Its ``repair_antennas``
took 6 minutes (46 before) and its global route about 20, and the stage
then stopped at 03:21 UTC on UTL-0102 ("Unable to start new log redirect
while another is active"): the transcript that 1f24125 wraps round the
route enclosed ``detailed_route_counted``, which redirects the log itself,
and OpenROAD allows one redirect at a time. The same would have stopped the
route stage from its input. f3b33e9 transcribes only stepped calls. The
stop was found at 03:40 UTC, too late to run the round again before this
landing. Both layouts were archived (``checkpoints/README.rst``): base-28c
with the snapshot after iteration 5 (40,098 violations counted on it),
final-14 with its converged route and ``10_eco.round-0.odb``.
