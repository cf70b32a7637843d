# Detailed routing

set route_antenna_rounds 3

# The router writes its violations every this many iterations.
set route_drc_report_step 4

# The router writes its database after each iteration (flow/route.tcl); this many of the newest are kept
# while it runs, the newest of which may still be being written.
set route_snapshots_kept 2
