# Spare cell groups

# Kinds of one group in instance order: kind, master and count. Spares idle until a fix, so
# they are drawn in RVT, the kit's flavour of least leakage.
set spare_mix {
  inv INVx1_ASAP7_75t_R 4
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  xor XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Add the RVT cells to a loaded database, whose libraries hold the released flavours alone
proc spare_read_cells {} {
  if {[[ord::get_db] findMaster $::spare_tie_master] eq "NULL"} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}
set spare_groups [dict create]

# Return {x y} in um, the mean center of placed cells named with one of the prefixes, inside {x1 y1 x2 y2} if given
proc spare_centroid {prefixes {area {}}} {
  if {$area ne ""} {
    lassign [lmap value $area {to_dbu $value}] x1 y1 x2 y2
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {![string equal -length [string length $prefix] $prefix $name]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$area eq "" || ($x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2)} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      break
    }
  }
  if {$count == 0} {
    error "spares: no placed cell starts with $prefixes in [expr {$area eq "" ? "the die" : $area}]"
  }
  return [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
}

# Return a new instance of master at {x y} in um, placed but not yet legal
proc spare_instance {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[[block] findInst $name] ne "NULL"} {
    error "spares: instance $name exists already"
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Return a new net of the given name
proc spare_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "spares: net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

# Tie every signal and clock input of inst to net
proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
    }
  }
}

# Create group name at {x y} in um: the mix's cells, two tie cells and their nets, all dont_touch
proc spare_group_create {name x y} {
  set prefix spare_$name
  set tie_gates [spare_net ${prefix}_low0]
  set tie_flops [spare_net ${prefix}_low1]
  set cells {}

  # Drive each tie net from a tie cell of its own
  foreach index {0 1} net [list $tie_gates $tie_flops] {
    set tie [spare_instance ${prefix}_tie$index $::spare_tie_master $x $y]
    [$tie findITerm L] connect $net
    lappend cells $tie
  }

  # Tie the gates' inputs to low0 and the flops' D, SI, SE and CLK to low1
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_instance ${prefix}_$kind$index $master $x $y]
      spare_tie_inputs $inst [expr {$kind eq "flop" ? $tie_flops : $tie_gates}]
      lappend cells $inst
    }
  }

  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net [list $tie_gates $tie_flops] {
    $net setDoNotTouch 1
  }
  dict set ::spare_groups $name [list $x $y $cells [list $tie_gates $tie_flops]]
  return $cells
}

# Legalize every group into free sites with all other cells locked; fillers are removed and the caller puts them back
proc spare_groups_legalize {} {
  remove_fillers
  set spare_names {}
  dict for {name group} $::spare_groups {
    foreach inst [lindex $group 2] {
      dict set spare_names [$inst getName] 1
    }
  }

  # Lock every start cell and keep its status and origin
  set start {}
  foreach inst [[block] getInsts] {
    if {[dict exists $spare_names [$inst getName]]} {
      continue
    }
    dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getOrigin]]
    $inst setPlacementStatus LOCKED
  }
  puts "spares: [dict size $start] start cells locked, [dict size $spare_names] spare cells to place"

  detailed_placement
  check_placement -verbose

  # Give the start cells their status back, and stop if any moved
  set moved {}
  dict for {name state} $start {
    set inst [[block] findInst $name]
    $inst setPlacementStatus [lindex $state 0]
    if {[$inst getOrigin] ne [lindex $state 1]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "spares: [llength $moved] start cells moved ([lrange $moved 0 4])"
  }
}

# Print the spare figures and a line per group (name, center x y in um); list every cell in file when given
proc spare_groups_report {{file ""}} {
  set total 0
  set area 0.0
  set kinds [dict create]
  set lines {}
  dict for {name group} $::spare_groups {
    lassign $group target_x target_y cells
    set sum_x 0.0
    set sum_y 0.0
    set farthest 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set x [to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set y [to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set farthest [expr {max($farthest, hypot($x - $target_x, $y - $target_y))}]
      set master [$inst getMaster]
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
      regexp {_([a-z]+)[0-9]+$} [$inst getName] -> kind
      dict incr kinds $kind
      lappend lines [format "%s %s %s %.3f %.3f" $name [$inst getName] [$master getName] \
        [to_um [$box xMin]] [to_um [$box yMin]]]
    }
    set count [llength $cells]
    incr total $count
    puts [format "spare_group %s %.2f %.2f %d cells, farthest %.2f um from %.2f %.2f" $name \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $farthest $target_x $target_y]
  }
  dict for {kind count} $kinds {
    puts "figure spare_${kind}_cells $count"
  }
  puts "figure spare_groups [dict size $::spare_groups]"
  puts "figure spare_cells $total"
  puts [format "figure spare_area_um2 %.3f" $area]
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
    puts "spares: cells listed in $file"
  }
}
