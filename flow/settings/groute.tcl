# Global routing and antenna repair

# Pin access takes met1 and met2 tracks that the global router would otherwise count as free, so part of
# their capacity is taken off. With none taken off, base-7's guides put 41% of the demand on met1 and the
# detailed router left 305,594 violations. met3 and met4 stay whole: with 0.1 taken off them the same
# placement overflowed 342 times at the bay above u_surv1 (base-9b), with none it had no overflow
# (base-9d). These apply to global routing only, so the placer never reads them.
# met2 has 0.30 taken off since the placements of the 1.0 ns slew limit: with 0.35 base-20's route ended its
# 100 extra rounds with an overflow of 3 and b20c's with 1, and the router itself proposed less
# (GRT-0704 "Try reduce the layer adjustment from 35% to 20%"); with 0.30 base-21's tree database routed
# with no overflow after 48 extra rounds (scratch, 15 minutes at 4 threads). Of base-15b's last 2,022
# detailed-routing violations 1,837 were on met1, so met1 keeps its 0.45.
# met2 has 0.20 since base-28b's tree database (after the re-spread by density alone): with 0.30 its route
# ended 115 of 200 extra rounds with an overflow of 6, met3 1 and met4 5, in u_trl's clusters, where met3
# and met4 were 46% and 37% used over the block, and the router proposed 18% (GRT-0704). met2 runs the
# same way as met4, so its added tracks take vertical demand off met4 where the clusters cross.
set routing_adjustments {met1 0.45 met2 0.20 met3 0 met4 0}
# The router's extra rounds against overflow. On the placements of the 1.0 ns slew limit the router ended
# 100 rounds with an overflow of 3 (base-20, 41 minutes at 4 threads) and of 1 (base-20 with the uncapped
# tree repair, 39 minutes at 8 threads), from about 31,000 in its first pass, so it has 200.
set congestion_iterations 200

# The moves of the setup repair on the global route's parasitics (flow/groute.tcl), which is followed by
# a whole new global route; none for no repair. Sizing and pin swaps add no cell; on base-22's route they
# took TNS from -792 to -143 ns and WNS from -2.594 to -2.23 ns, and the new route needed 66 extra rounds
# instead of 47 (30 minutes at 2 threads with the repair). The setup margin comes from
# flow/settings/repair.tcl.
set groute_repair_sequence {sizeup swap}

# antennas
# Whether global routing repairs antennas (flow/groute.tcl); the ECO stage's rounds repair them in any case.
set groute_antenna_repair 0
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
