# Cluster ECO 2: input-chain trim and spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco2 spares.tcl]

set start_db [env_or ECO_START build/eco1/hosur_ldpc/route/hosur_ldpc.odb]
set removals_file [env_or ECO_REMOVALS $build_dir/eco/hold_removals.txt]
set config_file [env_or ECO_CONFIG ""]
set eco_dir [stage_dir route]
set report_dir [stage_dir eco]

read_design_views
read_db $start_db
puts "flow: loaded $start_db"
spare_read_cells
read_parasitic_model

# Read the removal list
set removals {}
set list [open $removals_file]
while {[gets $list line] >= 0} {
  if {[llength $line] != 4 || [dict exists $removals [lindex $line 0]]} {
    error "flow: unreadable or repeated line in $removals_file: $line"
  }
  dict set removals [lindex $line 0] [lindex $line 1]
}
close $list
puts "flow: [dict size $removals] buffers listed in $removals_file"

# The configuration's except list must name exactly the same cells, beside the spare
# flops' pattern, since sign-off judges the frozen placement by it
if {$config_file ne ""} {
  set config [open $config_file]
  set text [read $config]
  close $config
  if {![regexp {# Frozen items begin(.*?)# Frozen items end} $text -> block] ||
      ![regexp {\nexcept = \[(.*?)\n\]} $block -> names]} {
    error "flow: $config_file has no except list in its frozen items"
  }
  set excepted [lsort [lsearch -all -inline -not -glob [regexp -all -inline {[^\s\",]+} $names] spare_*]]
  if {$excepted ne [lsort [dict keys $removals]]} {
    error "flow: the except list of $config_file differs from $removals_file"
  }
  puts "flow: the except list of $config_file matches"
} else {
  puts "flow: no sign-off configuration given, so the list is not compared with one"
}

# Hold every start cell in place, fillers aside
set start_status {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "flow: [dict size $start_status] start cells locked"

remove_fillers
global_route -start_incremental

# Take each listed buffer out and hand its loads to its input net
set touched_nets {}
set removed 0
dict for {name master_name} $removals {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "flow: listed cell $name is missing"
  }
  set master [$inst getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {[$master getName] ne $master_name || $cell eq "" || ![$cell is_buffer]} {
    error "flow: listed cell $name is a [$master getName], not a $master_name buffer"
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "flow: listed cell $name has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set input_net [[lindex $inputs 0] getNet]
  set output_net [[lindex $outputs 0] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    error "flow: listed cell $name drives a port or has an open pin"
  }

  foreach net [list $input_net $output_net] {
    $net setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst

  # The start cells are dont_touch from ECO 1, which also bars their pins from a new net
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $held
  }
  odb::dbNet_destroy $output_net
  dict set touched_nets [$input_net getName] 1
  dict unset start_status $name
  incr removed
}

# Keep the input nets that no later removal took away
set opened {}
foreach name [dict keys $touched_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    lappend opened $net
  }
}
foreach name [dict keys $removals] {
  if {[[block] findInst $name] ne "NULL"} {
    error "flow: listed cell $name is still there"
  }
}
puts "figure eco_cells_removed $removed"
if {$removed != [dict size $removals]} {
  error "flow: removed $removed cells, the list has [dict size $removals]"
}

# Split a unit's cells into bands of equal count along its longer side, and return the
# mean point of each band in um
proc unit_targets {prefix count} {
  set points {}
  foreach inst [[block] getInsts] {
    if {[string match "$prefix*" [string map {\\ {}} [$inst getName]]]} {
      lappend points [inst_center $inst]
    }
  }
  if {[llength $points] < $count} {
    error "flow: unit $prefix has [llength $points] cells for $count spare groups"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real [lmap point $points {lindex $point $across}]]
  set die [[block] getDieArea]
  set box [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
  set targets {}
  for {set band 0} {$band < $count} {incr band} {
    set low [lindex $sorted [expr {$band * [llength $sorted] / $count}]]
    set high [expr {$band == $count - 1 ? [lindex $sorted end] + 1 :
                    [lindex $sorted [expr {($band + 1) * [llength $sorted] / $count}]]}]
    set area $box
    lset area $across $low
    lset area [expr {$across + 2}] $high
    lappend targets [spare_centroid [list $prefix] $area]
  }
  return $targets
}

# Place the spare groups at their units and legalize them
set spare_units {
  dispatch u_dispatcher. 4
  collect u_collector. 4
  apb u_apb_regs. 2
  counters u_engine_counters. 2
}
foreach {group prefix count} $spare_units {
  set index 0
  foreach target [unit_targets $prefix $count] {
    spare_group_create $group$index {*}$target
    incr index
  }
}
spare_groups_legalize
spare_groups_report $report_dir/spares.txt
global_connect

# Open the nets that took over the removed buffers' loads
foreach net $opened {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
dict for {name group} $spare_groups {
  incr added [llength [lindex $group 2]]
}
puts "figure eco_cells_added $added"
puts "figure eco_nets_opened [llength $opened]"
puts "figure eco_nets_added [expr {2 * [dict size $spare_groups]}]"
global_route -end_incremental

# Fill and route
set plain_fillers {}
foreach flavor $threshold_flavors {
  set tag [dict get $vt_tags $flavor]
  lappend plain_fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $plain_fillers
global_connect
file delete $eco_dir/drc.rpt
detailed_route -output_drc $eco_dir/drc.rpt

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
report_density

if {$violations > 0} {
  error "flow: $violations router violations remain"
}
