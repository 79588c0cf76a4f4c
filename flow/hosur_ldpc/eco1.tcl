# Cluster ECO 1: counter clear on write

source [file join [file dirname [info script]] setup.tcl]

set start_db [env_or ECO_START build/hosur_ldpc/route/hosur_ldpc.odb]
set patch_file [env_or ECO_PATCH $build_dir/eco/patch.txt]
set eco_dir [stage_dir route]
set report_dir [stage_dir eco]

read_design_views
read_db $start_db
puts "flow: loaded $start_db"
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M6
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set rc_rules $platform_dir/rcx_patterns.rules

# Time the start database as sign-off extracts it
proc report_extracted {dir} {
  file mkdir $dir
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $dir/$::design.spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $dir/$::design.spef
  }
  report_stage_timing $dir
  foreach corner [dict keys $::corners] {
    puts [format "figure %s_setup_worst_slack_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts [format "figure %s_hold_worst_slack_ps %.1f" $corner [worst_slack -min -corner $corner]]
  }
}
puts "flow: timing of the start database"
report_extracted $report_dir/start

# Hold every start cell in place, fillers aside, which make room
set start_status {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "flow: [dict size $start_status] start cells locked"

remove_fillers
global_route -start_incremental

# Read the patch: new cells, the pins of their nets, and the start pins that they drive
set patch [open $patch_file]
set lines [split [read $patch] "\n"]
close $patch
set predicted_dead {}
set new_cells {}
set new_nets {}
set touched_nets {}

proc start_net {kind args} {
  switch $kind {
    start {
      lassign $args inst_name pin
      set inst [[block] findInst $inst_name]
      if {$inst eq "NULL"} {
        error "flow: start cell $inst_name is missing"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[[block] findBTerm [lindex $args 0]] getNet]
    }
    new {
      set name [lindex $args 0]
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        lappend ::new_nets $net
      }
      return $net
    }
  }
  if {$net eq "NULL"} {
    error "flow: no net on $kind $args"
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}

# Copy the cones in
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "flow: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create [block] $master $name]
    }
    pin {
      set inst [[block] findInst [lindex $words 1]]
      set net [start_net {*}[lrange $words 3 end]]
      [$inst findITerm [lindex $words 2]] connect $net
    }
    drive {
      set iterm [[[block] findInst [lindex $words 1]] findITerm [lindex $words 2]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
      }
      $iterm disconnect
      $iterm connect [start_net {*}[lrange $words 3 end]]
    }
    dies {
      dict set predicted_dead [lindex $words 1] [lindex $words 2]
    }
    default {
      error "flow: unknown patch line: $line"
    }
  }
}
puts "flow: [llength $new_cells] cells and [llength $new_nets] nets copied in"
set new_net_names {}
foreach net $new_nets {
  dict set new_net_names [$net getName] 1
}

# Sweep the start cells that now drive nothing, back from the nets that lost their loads
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue [dict values $touched_nets]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] ||
        ![drives_nothing $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
        dict set touched_nets [$pin_net getName] $pin_net
        if {![$pin isOutputSignal]} {
          lappend queue $pin_net
        }
      }
    }
    dict set removed [$inst getName] [$master getName]
    odb::dbInst_destroy $inst
  }
}

# Drop the nets left with no pins
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# The sweep must take exactly the cells that the cone count foretold
set unexpected {}
foreach name [dict keys $removed] {
  if {![dict exists $predicted_dead $name]} {
    lappend unexpected $name
  }
}
set kept {}
foreach name [dict keys $predicted_dead] {
  if {![dict exists $removed $name]} {
    lappend kept $name
  }
}
set list [open $report_dir/removed.txt w]
foreach name [lsort [dict keys $removed]] {
  puts $list "$name [dict get $removed $name]"
}
close $list
puts "figure eco_cells_removed [dict size $removed]"
if {[llength $unexpected] > 0 || [llength $kept] > 0} {
  error "flow: the sweep removed [llength $unexpected] cells that the count kept ([lrange $unexpected 0 4]) and kept [llength $kept] that it removed ([lrange $kept 0 4])"
}

# Keep the start cells that stay, and the signal and clock nets that the ECO does not touch, out
# of repair. The supply nets stay free, since the global connections skip a dont_touch net.
set start_cells 0
foreach inst [[block] getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
    incr start_cells
  }
}
set held_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $touched_nets [$net getName]] && ![dict exists $new_net_names [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "flow: $start_cells start cells and $held_nets nets dont_touch"

# Put each new cell at the mean of the start pins that it reaches, through other new cells where needed
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $new_cells
for {set pass 0} {$pass < 16 && [llength $unplaced] > 0} {incr pass} {
  set left_over {}
  set found {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set location [pin_location $other]
          if {$location ne ""} {
            lappend xs [lindex $location 0]
            lappend ys [lindex $location 1]
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left_over $inst
    } else {
      dict set found $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  dict for {inst location} $found {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set unplaced $left_over
}
if {[llength $unplaced] > 0} {
  error "flow: [llength $unplaced] new cells reach no placed pin"
}

# Legalize the new cells in the free sites around them
detailed_placement
check_placement -verbose
global_connect

# Open the nets that changed, so that the router lays them anew
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $new_nets {
  dict set touched_nets [$net getName] $net
}
puts "figure eco_cells_added [llength $new_cells]"
puts "figure eco_nets_opened [dict size $touched_nets]"
global_route -end_incremental

# Route the opened nets and mend what they broke
set plain_fillers {}
foreach flavor $threshold_flavors {
  set tag [dict get $vt_tags $flavor]
  lappend plain_fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $plain_fillers
global_connect
file delete $eco_dir/drc.rpt
detailed_route -output_drc $eco_dir/drc.rpt
puts "flow: timing before repair"
report_extracted $report_dir/before_repair

# Repair the touched paths on extracted wires; start cells and nets stay dont_touch
set setup_margin 10
set hold_margin 5
set route_dir $eco_dir
run_hook eco_routed_timing

set report [open $eco_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "figure router_violations $violations"
run_hook check_routes

# Give the start cells their status back
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

save_stage route
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
write_verilog -include_pwr_gnd $eco_dir/${design}_power.v

# Routed timing on extracted wires, as the 1.0 route stage writes it
extract_parasitics -ext_model_file $rc_rules
write_spef $eco_dir/$design.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $eco_dir/$design.spef
}
report_stage_timing $eco_dir
report_density

if {$violations > 0} {
  error "flow: $violations router violations remain"
}
