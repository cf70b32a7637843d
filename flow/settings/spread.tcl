# Re-spread after the electrical repair (flow/place.tcl), at global placement's density (place.tcl): the
# placer's first density penalty, its overflow target, whether it inflates the cells in congested tiles, and
# whether it finds those tiles by a global route instead of its wire-density estimate (RUDY). On base-20's
# placed database the re-spread with the estimate kept none of its inflation (GPL-0089, the estimate's
# congestion 1.2267 in every round) and the first global route overflowed 28,661 times; with a global route
# it kept 2.96% of inflation and overflowed 22,348 times (runs/base-19-trials.rst).
# The re-spread spreads by density alone since base-28. Its routability rounds go back to the round of
# least congestion, and on base-28's placement the rounds' congestion read 1.2703, 1.2694, 1.2694, 1.2691
# and 1.8900: it went back to the fourth round, 0.1% less congested than the first, with 19.6% of
# inflation and the target density raised to 0.69 (29.2% of inflation in all), HPWL grew from 5.67 to
# 7.18 m, and setup at ss fell from -0.286 to -30.4 ns (runs/base-28-layout.rst). Runs that kept no
# inflation routed: base-21's tree database routed with no overflow at these layer adjustments (base-22).
set respread_density_penalty 1.0
set respread_overflow 0.05
set respread_routability 0
set respread_use_grt 1
# Cells whose signal pins are this dense (pins per um2 of cell) keep this many free sites to their right
# from the re-spread's legalization on (flow/place.tcl). After the first pass of base-24's detailed route
# the router's violations followed the pin density of 100 um squares, not their cell density: 128 to 312
# markers a square above 0.2 pins per um2, 30 to 60 at 0.125 to 0.175, with the cells at 45% to 55% in both.
# The densest squares held mostly nand2_1, nor2_1, o21ai_0 and a21oi_1 (0.8 pins per um2).
set pin_dense_ratio 0.6
set pin_dense_padding 1
