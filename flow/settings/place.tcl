# Placement

# The cells and the placer's pin-density allowance fill 42.5% of the free area before repair, so at 0.45
# the cells spread over the whole core. At 0.60 (base-7) a third of the free area stayed empty and the
# placed area ran at about 0.6.
set place_density 0.45
set buffer_gain 4.0
