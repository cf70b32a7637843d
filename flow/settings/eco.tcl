# Timing ECO on the routed database

set eco_setup_iterations 1000
