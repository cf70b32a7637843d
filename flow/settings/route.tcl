# Detailed routing

set route_antenna_rounds 3

# The router writes its violations every this many iterations.
set route_drc_report_step 4

# The router writes its database after each iteration (flow/route.tcl); this many of the newest are kept
# while it runs, the newest of which may still be being written.
set route_snapshots_kept 2
# A run that continues from a snapshot steps through the router's schedule until an iteration ends after
# this many minutes, then writes its snapshot and ends, and the stage runs again (flow/snapshots.tcl).
# Each run first reads the database, checks pin access and the routed wires again (about 5 minutes on
# the base at 14 threads, and a step); late iterations of the base took 15 to 45 minutes at 11 cores.
set route_resume_minutes 60

# Times that the route runs again after DRT-1231, a pin without an access point, with the wires of that
# pin's instance taken off, for each such pin (flow/eco_common.tcl).
set route_access_retries 5
