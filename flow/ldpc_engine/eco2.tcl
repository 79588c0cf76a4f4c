# Engine ECO 2: spare cells

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco2/spares.tcl
source [file join [file dirname [info script]] eco2_sites.tcl]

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

# Note the start fillers, which the legalizer removes
set start_fillers {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$inst getPlacementStatus] [$inst getSourceType]]
  }
}

# Add the groups. Each cell goes to the nearest free site where its own metal and a way to
# each tied pin stay clear of the start wires, since those will not make way for the ties.
site_index
set reach [to_dbu 20.0]
foreach {name x y} $targets {
  foreach inst [spare_group_create $name $x $y] {
    if {[site_place $inst [to_dbu $x] [to_dbu $y] $reach] < 0} {
      error "flow: no site within [to_um $reach] um of $x $y fits [$inst getName]"
    }
  }
}

# Legalize the groups around the locked start cells, which should move none of them
set sites {}
dict for {name group} $spare_groups {
  foreach inst [lindex $group 2] {
    dict set sites [$inst getName] [$inst getOrigin]
  }
}
spare_groups_legalize
set moved 0
dict for {name origin} $sites {
  if {[[[block] findInst $name] getOrigin] ne $origin} {
    incr moved
  }
}
puts "figure spares_moved_by_legalizer $moved"
global_connect

# Put back every start filler that no spare overlaps
set spare_spans {}
dict for {name group} $spare_groups {
  foreach inst [lindex $group 2] {
    set box [$inst getBBox]
    dict lappend spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $start_fillers {
  lassign $filler name master_name orient x y x_end status source
  set overlap 0
  if {[dict exists $spare_spans $y]} {
    foreach span [dict get $spare_spans $y] {
      if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    continue
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
  incr restored
}
puts "figure start_fillers [llength $start_fillers]"
puts "figure start_fillers_restored $restored"

# Fill the sites that the spares left over
set fillers {}
foreach flavor $threshold_flavors {
  set tag [dict get $vt_tags $flavor]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILLER_ECO2_ $fillers
global_connect
check_placement -verbose

# Hold every routed net: set its wire aside and draw its shapes as special wiring. The router
# moves plain wires of any type to make way, dont_touch or not, but leaves special wiring alone.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "figure held_nets [dict size $held]"

# Route the tie nets
global_route
file delete $report_dir/ties_drc.rpt
detailed_route -output_drc $report_dir/ties_drc.rpt

# Give the held nets their own wires back
dict for {name wire} $held {
  set net [[block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# Check the final wires
run_hook check_routes
file delete $eco_dir/drc.rpt
drt::check_drc -output_file $eco_dir/drc.rpt
set report [open $eco_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "figure router_violations $violations"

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
