# Engine ECO 2: spare cells

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco2/spares.tcl

set start_db [env_or ECO_START build/ldpc_engine/route/ldpc_engine.odb]
set eco_dir [stage_dir route]
set report_dir [stage_dir eco]

read_design_views
read_db $start_db
puts "flow: loaded $start_db"
spare_read_cells
read_built_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set rc_rules $platform_dir/rcx_patterns.rules

# Time the design on the router's extraction, with the memories' inputs apart
proc report_extracted {dir} {
  file mkdir $dir
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $dir/$::design.spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $dir/$::design.spef
  }
  report_stage_timing $dir
  set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::memory"] \
    -filter "direction == input"]
  set paths [find_timing_paths -to $memory_pins -path_delay min -corner fast -group_path_count 1]
  puts [format "figure memory_hold_worst_slack_ps %.1f" [get_property [lindex $paths 0] slack]]
}

# Sign each routed net by its wire's length and size
proc wire_signatures {} {
  set result [dict create]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set result [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $result
}

puts "flow: timing of the start database"
report_extracted $report_dir/start
set start_wires [wire_signatures]

# Find each group's target: two per lane, four over the syndrome file's quadrants, two at control.
# A lane's two groups stand 10 um apart in y, so that they take different free sites.
set lane_offset 5.0
set targets {}
for {set lane 0} {$lane < 12} {incr lane} {
  lassign [spare_centroid [list "g_lane\[$lane\]."]] x y
  lappend targets lane${lane}a $x [expr {$y - $lane_offset}]
  lappend targets lane${lane}b $x [expr {$y + $lane_offset}]
}

lassign [spare_centroid u_syndrome.] center_x center_y
set die [[block] getDieArea]
set left [to_um [$die xMin]]
set right [to_um [$die xMax]]
set bottom [to_um [$die yMin]]
set top [to_um [$die yMax]]
set quadrants [list \
  [list $left $bottom $center_x $center_y] [list $center_x $bottom $right $center_y] \
  [list $left $center_y $center_x $top] [list $center_x $center_y $right $top]]
foreach quadrant $quadrants index {0 1 2 3} {
  lappend targets check$index {*}[spare_centroid u_syndrome. $quadrant]
}

lappend targets control0 {*}[spare_centroid u_ctrl.]
lappend targets control1 {*}[spare_centroid {u_load. u_unload.}]

# Add the groups and legalize them around the locked start cells
global_route -start_incremental
foreach {name x y} $targets {
  spare_group_create $name $x $y
}
spare_groups_legalize
global_connect
global_route -end_incremental

# Fill the rows again with the route stage's fillers, so that the router sees them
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

# Route the tie nets
file delete $eco_dir/drc.rpt
detailed_route -output_drc $eco_dir/drc.rpt
set report [open $eco_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "figure router_violations $violations"
run_hook check_routes

# Count the nets whose wires changed
set end_wires [wire_signatures]
set rerouted 0
set spare_nets 0
dict for {name signature} $end_wires {
  if {[string match spare_* $name]} {
    incr spare_nets
  } elseif {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
    incr rerouted
  }
}
puts "figure spare_nets_routed $spare_nets"
puts "figure start_nets_rerouted $rerouted"

save_stage route
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
write_verilog -include_pwr_gnd $eco_dir/${design}_power.v
spare_groups_report $report_dir/spares.txt

puts "flow: timing of the spare layout"
report_extracted $report_dir/end
report_density

if {$violations > 0} {
  error "flow: $violations router violations remain"
}
