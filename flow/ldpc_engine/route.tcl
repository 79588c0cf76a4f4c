# Engine routing

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage clock
read_built_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set route_dir [stage_dir route]

# Route globally, with the band's M6 obstruction from the floorplan. Global routing fails
# on overflow of the real capacity; the report lists edges over the derated capacity.
file delete $route_dir/congestion.rpt
global_route -congestion_report_file $route_dir/congestion.rpt
report_routing_estimate $route_dir/congestion.rpt

# Repair on global routes, then route the changed nets again
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete $route_dir/congestion.rpt
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $route_dir
save_stage global_route

report_routing_estimate $route_dir/congestion.rpt

# Repair antennas on the global routes
repair_antennas

# Fill every row before detailed routing, so that the router sees the fillers
set fillers {}
foreach flavor $threshold_flavors {
  set tag [dict get $vt_tags $flavor]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

file delete $route_dir/drc.rpt
detailed_route -output_drc $route_dir/drc.rpt
set report [open $route_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "figure router_violations $violations"
run_hook check_routes

save_stage route
write_def $route_dir/$design.def
write_verilog $route_dir/$design.v
write_verilog -include_pwr_gnd $route_dir/${design}_power.v

# Routed timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/$design.spef
}
report_stage_timing $route_dir
report_density
if {$violations > 0} {
  error "flow: $violations router violations remain"
}
