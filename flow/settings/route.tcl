# Detailed routing

set route_antenna_rounds 3

# The router writes its violations every this many iterations.
set route_drc_report_step 4

# The router runs this many iterations in a chunk, after which a database with violations is saved for the
# next chunk (flow/route.tcl). Each chunk begins the router's schedule again; its first iteration on a
# routed database takes minutes. In runs base-15b and base-22 ten iterations took about two and a half
# hours at 8 threads.
set route_chunk_iterations 10
# A chunk that removes less than this share of the violations that it began with stops the stage.
set route_chunk_min_gain 0.1
