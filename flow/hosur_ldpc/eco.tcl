# Cluster timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage route
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]

# Repair what the routed wires leave, then route the changed nets again
estimate_parasitics -global_routing
repair_timing -setup -hold -skip_pin_swap
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route

save_stage eco
