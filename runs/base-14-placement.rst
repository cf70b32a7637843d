Base run 14 and final run 4: the fitted wire models through global routing
===========================================================================

Base-14 is ``make THREADS=8 groute`` from an empty build in a scratch
worktree at 309ac63, the first run with the per-layer wire models fitted to
base-13's extraction (``flow/settings/layers.tcl``). Its global routing
stopped in the antenna repair (below) and ran again at b9d0bfd. Final-4 is
the final revision's flow at 4 threads from its synthesis, with the same
models, through the clock tree and into global routing.

What the models changed
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base-11/12 (LEF models)
     - base-14 (fitted)
     - final-2 (LEF models)
     - final-4 (fitted)
   * - cell area added by global placement's repair
     - 5.7%
     - 20.9%
     - not recorded
     - 20.7%
   * - global placement time
     - 49 min at 4 threads (base-12)
     - 82 min at 8 threads
     -
     - 77 min at 4 threads
   * - setup at ss after global placement (estimate)
     - not recorded here
     - -0.456 ns (21 endpoints)
     - +0.552 ns
     - -1.322 ns (47 endpoints)
   * - setup at ss / hold at ff after the tree (estimate)
     - +0.030 / +0.038 ns
     - -0.087 / -0.031 ns
     - +0.444 / +0.033 ns
     - -1.153 / -0.131 ns
   * - hold buffers in the clock stage
     - 49
     - 603
     - 117
     - 359
   * - utilization with the tree (``check_floorplan.tcl``)
     - 44.0%
     - 50.9%
     - 46.0%
     - 53.4%
   * - ``clk`` skew at ss / ff
     - 0.386 / 0.158 ns
     - 1.202 / 0.346 ns
     - 0.559 / 0.237 ns
     - 1.039 / 0.327 ns
   * - latest ``clk`` register at ss
     - 2.899 ns
     - 4.749 ns
     - 3.129 ns
     - 4.742 ns

The fitted models load every wire about 2.3 times as much as before. Global
placement's electrical repair therefore buffers and upsizes far more, which
takes both revisions past the 48% utilization limit, and the clock tree's
buffers drive heavier wires: the gates that the clock stage feeds from the
top of the tree stay late (u_trl's phase gate 0.217 ns after its target at
ff), and the balance that the stage makes at ff leaves 3.5 times as much
skew at ss. Both floorplan checks fail on base-14's tree database::

    FAIL utilization 50.9% (with the clock tree), planned 44%
    FAIL utilization 50.9% within 48%

Global routing of base-14
-------------------------

Global routing had no overflow in 4 minutes (60.1% usage on met1, 54.8% on
met2, 41.6% on met3, 30.2% on met4). Setup on its parasitics read -2.189 ns
(873 endpoints) and hold -0.409 ns (56 endpoints), against -0.087 and -0.031
ns after the tree, so the placement estimate still reads about 2.1 ns short
of global routing's.

The first antenna repair stopped on ODB-0373: a diode was wanted on the
first stage of ``u_regs.u_req_sync``, whose net global placement keeps from
buffering. The repair now frees such nets while the diodes go in (b9d0bfd),
and ran through: 12,384 diodes, 9 nets left over a ratio. Setup then read
-3.944 ns (914 endpoints) and hold -0.396 ns (197 endpoints). The worst path
runs through two nets of 0.74 pF each after the repair; one of them,
``net114104``, joins seven pins within 220 x 225 um, so its rerouted wire is
a long detour. Its neighbour ``_035599_`` carries more than twenty diodes in
a column beside one sink. The reroute of each repair iteration may now leave
overflow (0e78fbc), and on this placement, fuller than base-13's, it left
detours that the repair then fed with more diodes. This stage is not yet fit
for detailed routing, and base-14 was not routed.

Final-4's global routing, started from the copy of the flow before b9d0bfd,
was still running when this record was written.
