# Re-spread after the electrical repair (flow/place.tcl), at global placement's density (place.tcl): the
# placer's first density penalty, its overflow target, and whether it inflates the cells in congested tiles.
set respread_density_penalty 1.0
set respread_overflow 0.05
set respread_routability 1
