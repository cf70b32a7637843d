Base-27 and final-13: both revisions laid out again from empty builds
=====================================================================

The build cache that held base-26's and final-12's converged routes
(``runs/base-26-layout.rst``) did not come back with the next machine, so
both revisions were laid out again from empty builds in one checkout,
started at e040946: base-27 with ``make THREADS=14 handoff``, and final-13
with ``make final_src`` and then ``make THREADS=6 handoff`` in the final
revision's sources (``build/final/src``) at nice 10, so that the base keeps
its cores and the final revision takes what the base leaves, as in global
placement, whose repair runs on one core. The checkout was moved to
954d935, which changes only the ECO stage's files (``flow/eco.tcl``,
``flow/eco_common.tcl``: each antenna round routes the whole design
globally again), before either run reached its ECO stage, and those files
were copied into the final revision's sources as well. Final-13's flow and
thread count are final-12's; base-27 runs at 14 threads where base-26 ran
at 8, so its results differ from base-26's.
