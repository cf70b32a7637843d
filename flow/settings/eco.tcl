# Timing ECO on the routed database

set eco_setup_iterations 1000

# Rounds against overflow in the ECO's global route; what they leave goes to the detailed router.
set eco_congestion_iterations 50
