# Routing layers, and the wire models that estimate parasitics before routing

set min_layer met1
set max_layer met4
set clock_min_layer met3
set clock_wire_layer met3

# Wire resistance and capacitance of each routing layer and via by corner (kohm/um, pF/um; kohm a cut),
# for every parasitic estimate before extraction: placement, the clock tree and global routing. The
# technology LEF gives 0.076 to 0.086 fF/um and no via resistance, while the routed wires of run base-13,
# extracted with the kit's rules, carry 0.17 to 0.23 fF/um at the slow corner; its stages estimated
# -0.086 ns of setup at global routing where the extraction gave -5.035 ns, with 8,039 slew misses.
# The block below is fitted to that extraction: scripts/wire_lengths.py on the routed database, then
# scripts/rc_fit.py with the SPEF of flow/extract.tcl at each corner.
# Before global routing a signal net's wire has no layer yet. Its model is the mean of the layers' figures
# weighted by their shares of base-13's routed signal wire, 0.202 fF/um and 1.12 ohm/um at ss; met2's
# 0.174 fF/um alone, the model until 309ac63, read every net's wire about 16% light, and on base-14's
# tree the global route's parasitics summed to 1.26 times the placement estimate. Clock nets are routed
# on met3 and met4 and take met3's figures.
# written by scripts/rc_fit.py from 10_route.lengths.txt, 10_route.slow.spef and 10_route.fast.spef
# share of the routed signal wire length by layer (7417857 um in all)
set signal_wire_share {met1 0.297 met2 0.320 met3 0.257 met4 0.126}
# slow: capacitance from 45227 nets, median error 7.9%; resistance from 45227 nets, median error 0.3%
set layer_rc(slow) {
    met1 {1.6722e-03 2.0172e-04}
    met2 {1.6679e-03 1.7425e-04}
    met3 {2.3127e-04 2.3336e-04}
    met4 {2.3021e-04 2.0943e-04}
    mcon {1.5650e-02 {}}
    via {5.5008e-04 {}}
    via2 {3.9333e-04 {}}
    via3 {1.5614e-04 {}}
}
# fast: capacitance from 45227 nets, median error 6.5%; resistance from 45227 nets, median error 0.3%
set layer_rc(fast) {
    met1 {9.4095e-04 1.6552e-04}
    met2 {9.3850e-04 1.3517e-04}
    met3 {1.2643e-04 1.9029e-04}
    met4 {1.2584e-04 1.7011e-04}
    mcon {8.7976e-03 {}}
    via {3.0952e-04 {}}
    via2 {2.2056e-04 {}}
    via3 {8.5336e-05 {}}
}
