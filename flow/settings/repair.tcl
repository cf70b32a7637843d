# Timing repair after placement, after the tree and in the ECO stage

# The setup repairs of the placement stage and of the clock tree run to their own end, with no cap on their
# rounds: a capped repair stops inside a pass with the moves of that pass kept. On base-20's tree the repair
# capped at 200 rounds went from -0.573 to -1.684 ns and the stage ended at -1.879 ns; uncapped, the same
# repair ended at -0.215 ns after 651 rounds and the stage at -0.469 ns (9 minutes for the stage at 3
# threads). The ECO stage keeps its own cap (eco.tcl). Hold repair is not capped.
set setup_margin 0.0
set hold_margin 0.05
