# Cluster clock tree

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage place
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Build the core clock tree from the placed registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
detailed_placement

# Repair setup, then hold, on the propagated clocks
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage clock
