# Cluster ECO 3: sector error bit in metal

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco3 tap.tcl]

set start_db [env_or ECO_START build/eco2/hosur_ldpc/route/hosur_ldpc.odb]
set config_file [env_or ECO_CONFIG ""]
set eco_dir [stage_dir route]
set report_dir [stage_dir eco]

read_design_views
read_db $start_db
puts "flow: loaded $start_db"
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Sign each routed net by its wire's length and size, and each cell by master and place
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

proc cell_signatures {} {
  set result [dict create]
  foreach inst [[block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $result
}

set start_wires [wire_signatures]
set start_cells [cell_signatures]

# Rewire the tap onto the spares
set tap [eco3_find_tap]
set spares [eco3_find_spares]
set changed [eco3_connect $tap $spares]
set changed_names [lmap net $changed {$net getName}]

# The configuration's goals were written for the same nets
if {$config_file ne ""} {
  set config [open $config_file]
  set text [read $config]
  close $config
  if {![regexp {\n# Changed nets: ([^\n]*)\n} $text -> listed]} {
    error "flow: $config_file lists no changed nets"
  }
  if {[lsort $listed] ne [lsort $changed_names]} {
    error "flow: the changed nets differ from those of $config_file: $listed"
  }
  puts "flow: the changed nets match $config_file"
} else {
  puts "flow: no sign-off configuration given, so the changed nets are not compared with one"
}

# Clear the changed nets' wires
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Hold every other routed net: set its wire aside and draw its shapes as special wiring. The
# router moves plain wires of any type to make way, dont_touch or not, but leaves special
# wiring alone. It also keeps only the plain spacing from special wiring, so the shapes of a
# net with a wider rule (the clock tree's) are drawn wider by the difference.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set widened 0
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      set extra 0
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
      }
      if {$extra > 0} {
        incr widened
      }
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
        [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "figure held_nets [dict size $held]"
puts "figure held_shapes_widened $widened"

# Route the changed nets. The router's own count at the end also takes the widened held
# shapes against each other, so the check after the wires are given back is the one that
# stands.
global_route
file delete $report_dir/held_drc.rpt
detailed_route -output_drc $report_dir/held_drc.rpt

# Repair antennas on the changed nets with metal bridges alone, then route them again
set antennas 0
foreach name $changed_names {
  incr antennas [check_antennas -net $name]
}
puts "figure antenna_violations $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/held_drc.rpt
  set antennas 0
  foreach name $changed_names {
    incr antennas [check_antennas -net $name]
  }
  puts "figure antenna_violations_after_repair $antennas"
}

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

# Compare every start net and cell with the start layout
set end_wires [wire_signatures]
set rerouted {}
set others {}
dict for {name signature} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
    if {$name in $changed_names} {
      lappend rerouted $name
    } else {
      lappend others $name
    }
  }
}
dict for {name signature} $start_wires {
  if {![dict exists $end_wires $name] && $name ni $changed_names} {
    lappend others $name
  }
}
set moved {}
set end_cells [cell_signatures]
dict for {name signature} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $signature} {
    lappend moved $name
  }
}
if {[dict size $end_cells] != [dict size $start_cells]} {
  lappend moved "count [dict size $start_cells] -> [dict size $end_cells]"
}
puts "figure changed_nets_routed [llength $rerouted]"
puts "figure other_nets_changed [llength $others]"
puts "figure cells_changed [llength $moved]"

# Used spares, for the spare report and the scan check
lassign $spares group tie_net cells
set used [open $report_dir/used_spares.txt w]
dict for {kind inst} $cells {
  puts $used "[$inst getName] [[$inst getMaster] getName]"
}
close $used

save_stage route
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
write_verilog -include_pwr_gnd $eco_dir/${design}_power.v
report_density

if {$violations > 0 || $antennas > 0} {
  error "flow: $violations router violations and $antennas antenna violations remain"
}
if {[llength $others] > 0 || [llength $moved] > 0} {
  error "flow: start nets outside the changed list differ ([lrange $others 0 9]), or cells changed ([lrange $moved 0 9])"
}
