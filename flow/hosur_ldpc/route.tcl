# Cluster routing

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage clock
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_propagated_clock [all_clocks]

global_route -congestion_report_file [stage_dir route]/congestion.rpt
detailed_route -output_drc [stage_dir route]/drc.rpt

save_stage route
write_def [stage_dir route]/$design.def
