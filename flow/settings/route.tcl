# Detailed routing

set route_antenna_rounds 3
