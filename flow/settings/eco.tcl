# Timing ECO on the routed database

set eco_setup_iterations 1000

# Rounds against overflow in the ECO's global route; what they leave goes to the detailed router.
set eco_congestion_iterations 50

# Times that the ECO's detailed route runs again after DRT-1231, a pin without an access point, with the
# wires of that pin's instance taken off (flow/eco.tcl).
set eco_access_retries 5
