# Re-spread after the electrical repair (flow/place.tcl), at global placement's density (place.tcl): the
# placer's first density penalty, its overflow target, whether it inflates the cells in congested tiles, and
# whether it finds those tiles by a global route instead of its wire-density estimate (RUDY). On base-20's
# placed database the re-spread with the estimate kept none of its inflation (GPL-0089, the estimate's
# congestion 1.2267 in every round) and the first global route overflowed 28,661 times; with a global route
# it kept 2.96% of inflation and overflowed 22,348 times (runs/base-19-trials.rst).
set respread_density_penalty 1.0
set respread_overflow 0.05
set respread_routability 1
set respread_use_grt 1
