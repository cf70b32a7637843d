# Placement

# The cells and the placer's pin-density allowance fill 42.5% of the free area before repair. At 0.60
# (base-7) a third of the free area stayed empty and the placed area ran at about 0.6; at 0.45 the cells
# spread over the whole core. With the fitted wire models the spread costs wire and buffers: from the
# same synthesis, 0.55 against 0.45 placed with 5.62 against 6.12 m of HPWL, 22.3% against 24.2% of
# area added by the repair inside global placement, 51.5% against 52.5% utilization with the tree, and
# -0.820 against -1.243 ns of setup after it (runs base-15b and base-15a); both routed globally with no
# overflow.
set place_density 0.55
set buffer_gain 4.0
