# Cluster routing

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M6
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set route_dir [stage_dir route]

# The technology LEF gives the cut layers no resistance. Give each cut layer the
# platform's resistance per via from its wire model (kilohms there, ohms in the
# database), which the drop analysis at the end of this stage counts. The router's
# extraction takes its resistance from the rules file alone and leaves these out, so its
# wires stay short of sign-off's by the vias (run R6).
proc set_via_resistances {} {
  set model [open $::platform_dir/setRC.tcl]
  set count 0
  foreach line [split [read $model] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
      puts [format "flow: %s %.1f ohm a via" $layer [expr {$value * 1000.0}]]
      incr count
    }
  }
  close $model
  if {$count == 0} {
    error "flow: the platform's wire model gives no via resistance"
  }
}
set_via_resistances

# Route globally over the engines' bands. Global routing fails on overflow of the real
# capacity; the report lists edges over the derated capacity.
file delete $route_dir/congestion.rpt
global_route -congestion_report_file $route_dir/congestion.rpt
report_routing_estimate $route_dir/congestion.rpt

# Repair on global routes, then route the changed nets again. Setup keeps a margin, since
# sign-off's extraction reads the long buses at the slow corner up to 25 ps later than the
# router's.
set hold_margin 5
set setup_margin 25
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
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

# Repair timing on the extracted wires, with the fill taken out and laid again after it
set plain_fillers [lsearch -all -inline $fillers FILLER*]
run_hook top_routed_timing

set report [open $route_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "figure router_violations $violations"
run_hook check_routes

save_stage route
write_def $route_dir/$design.def
write_verilog $route_dir/$design.v
write_verilog -include_pwr_gnd $route_dir/${design}_power.v

# Routed timing on extracted wires, every corner from the one extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/$design.spef
}
report_stage_timing $route_dir
report_density

# Static drop of each rail at the bumps. The platform gives M8 and M9 no resistance,
# so they take that of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc [file join $build_dir power $net.vsrc] \
    -voltage_file $route_dir/$net.voltage.csv
}

if {$violations > 0} {
  error "flow: $violations router violations remain"
}
