# Bad input for scripts/check_floorplan.tcl: flow settings that let signals route on M8
set tech(min_routing_layer) M2
set tech(max_routing_layer) M8
