# Timing repair after placement, after the tree and in the ECO stage

# Setup repair is capped at a number of its rounds in each stage, so that each stage ends in bounded time.
# The repair after placement does most of the work, since global placement keeps none of its own
# (flow/gplace.tcl); the one after the tree takes what the tree's latencies change. Hold repair is not
# capped.
set setup_margin 0.0
set hold_margin 0.05
set place_setup_iterations 2000
set setup_repair_iterations 200
