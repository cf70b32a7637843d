# Detailed routing

set route_antenna_rounds 3

# The router writes its violations every this many iterations.
set route_drc_report_step 4
