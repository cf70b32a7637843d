# Routing layers, and the layers whose wire models estimate parasitics before routing

set min_layer met1
set max_layer met4
set clock_min_layer met3
set signal_wire_layer met2
set clock_wire_layer met3
