# Engine placement

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage power
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Swap flops for scan flops before they are placed
swap_scan_flops scan_en

global_placement -timing_driven -routability_driven -skip_io \
  -density [env_or PLACE_DENSITY 0.60]
run_hook global_placement

# Stitch four chains by location, all in core_clk
stitch_by_location [scan_flops] 4 {scan_in[%d]} {scan_out[%d]}

estimate_parasitics -placement
repair_design
run_hook repair_design
detailed_placement

# Close setup on the placed cells, keeping the synthesized logic for equivalence
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
run_hook repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose

set place_dir [stage_dir place]
save_stage place
write_def $place_dir/$design.def

# Placed timing at the slow corner
estimate_parasitics -placement
report_placed_timing $place_dir
report_density

# Estimate routing with the band blocked
file delete $place_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $place_dir/congestion.rpt
report_routing_estimate $place_dir/congestion.rpt
