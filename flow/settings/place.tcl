# Placement

set place_density 0.60
set buffer_gain 4.0
