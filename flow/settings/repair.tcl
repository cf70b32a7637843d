# Timing repair after the tree and in the ECO stage

# The base RTL misses setup by about 4 ns, far beyond what sizing and buffering can win, so setup repair
# is capped at setup_repair_iterations moves a stage to let the base reach GDS. Hold repair is not capped.
set setup_margin 0.0
set hold_margin 0.05
set setup_repair_iterations 200
