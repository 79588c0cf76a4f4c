# Flow procedures

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run a tool hook by name when the hook file defines it; returns 1 if one ran
proc run_hook {name} {
  set file [env_or PNR_HOOKS ""]
  if {$file eq ""} {
    return 0
  }
  if {![info exists ::hooks_loaded]} {
    source $file
    set ::hooks_loaded 1
  }
  if {[info procs hook_$name] ne ""} {
    puts "flow: hook $name"
    hook_$name
    return 1
  }
  return 0
}

proc stage_dir {stage} {
  set dir [file join $::build_dir $stage]
  file mkdir $dir
  return $dir
}

proc stage_db {stage} {
  return [file join $::build_dir $stage $::design.odb]
}

proc save_stage {stage} {
  set path [file join [stage_dir $stage] $::design.odb]
  write_db $path
  puts "flow: saved $path"
}

proc load_stage {stage} {
  set path [stage_db $stage]
  if {![file exists $path]} {
    error "flow: $path is missing, run the $stage stage first"
  }
  read_db $path
  puts "flow: loaded $path"
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

proc to_um {value} {
  return [expr {double($value) / [dbu]}]
}

# Round a length up to a whole number of steps
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc macro_insts {master_name} {
  set result {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend result $inst
    }
  }
  return [lsort -command compare_inst_names $result]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Cell area of the netlist, split into macros and standard cells
proc netlist_area {} {
  set macro 0.0
  set cells 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $macro $cells]
}

# Tracks of a layer in its preferred direction, as coordinates in um
proc layer_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set result {}
  foreach coord $coords {
    lappend result [to_um $coord]
  }
  return $result
}

# Intervals along an edge that supply shapes of a layer occupy, in um
proc supply_intervals {layer_name axis} {
  set result {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "y"} {
          lappend result [list [to_um [$box yMin]] [to_um [$box yMax]]]
        } else {
          lappend result [list [to_um [$box xMin]] [to_um [$box xMax]]]
        }
      }
    }
  }
  return $result
}

proc port_names {pattern} {
  set result {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend result [$bterm getName]
    }
  }
  return [lsort -dictionary $result]
}

# Spread ports evenly over free tracks of one die edge between lo and hi
proc spread_pins {names edge layer lo hi {keep_out {}} {clearance 0.2}} {
  if {[llength $names] == 0} {
    return
  }
  set die [[block] getDieArea]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set slots {}
  foreach track [layer_tracks $layer] {
    if {$track < $lo || $track > $hi} {
      continue
    }
    set free 1
    foreach interval $keep_out {
      lassign $interval a b
      if {$track > $a - $clearance && $track < $b + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $track
    }
  }
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "flow: $count pins on $edge between $lo and $hi, only [llength $slots] free $layer tracks"
  }
  set step [expr {double([llength $slots]) / $count}]
  set depth 0.4
  set index 0
  foreach name $names {
    set coord [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [expr {[to_um [$die xMin]] + $depth / 2}] $coord] }
      east  { set location [list [expr {[to_um [$die xMax]] - $depth / 2}] $coord] }
      south { set location [list $coord [expr {[to_um [$die yMin]] + $depth / 2}]] }
      north { set location [list $coord [expr {[to_um [$die yMax]] - $depth / 2}]] }
    }
    if {$axis eq "y"} {
      set size [list $depth 0]
    } else {
      set size [list 0 $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer $size]
    incr index
  }
  puts "flow: $count pins on the $edge edge, $layer, $lo to $hi um"
}

proc pin_size {layer_name size} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [to_um [$layer getWidth]]
  lassign $size w h
  if {$w == 0} {
    set w $width
  }
  if {$h == 0} {
    set h $width
  }
  return [list $w $h]
}

# Placed figures: utilization of the core and cell area over free rows
proc report_density {} {
  set core [[block] getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  set macro 0.0
  set cells 0.0
  set taps 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cells [expr {$cells + $area}]
    }
  }
  set rows 0.0
  set logic 0
  set fastest 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      incr logic
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fastest
      }
    }
  }
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [to_um [$box dx]] * [to_um [$box dy]]}]
  }
  set utilization [expr {100.0 * ($macro + $cells + $taps) / $core_area}]
  set row_density [expr {100.0 * ($cells + $taps) / $rows}]
  puts [format "figure core_area_um2 %.1f" $core_area]
  puts [format "figure macro_area_um2 %.1f" $macro]
  puts [format "figure cell_area_um2 %.1f" $cells]
  puts [format "figure tap_area_um2 %.1f" $taps]
  puts [format "figure row_area_um2 %.1f" $rows]
  puts [format "figure utilization_pct %.2f" $utilization]
  puts [format "figure row_density_pct %.2f" $row_density]
  puts [format "figure slvt_share_pct %.2f" [expr {$logic ? 100.0 * $fastest / $logic : 0}]]
}

proc report_placed_timing {dir} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "figure setup_worst_slack_ps %.1f" $slack]
  puts [format "figure setup_tns_ps %.1f" $tns]
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $dir/setup_paths.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -format end > $dir/setup_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
  puts "flow: worst paths in $dir/setup_paths.rpt"
}

# Setup at the slow corner and hold at the fast one, on propagated clocks
proc report_stage_timing {dir} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "figure setup_worst_slack_ps %.1f" $setup]
  puts [format "figure setup_tns_ps %.1f" $setup_total]
  puts [format "figure hold_worst_slack_ps %.1f" $hold]
  puts [format "figure hold_tns_ps %.1f" $hold_total]
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $dir/setup_paths.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -format end > $dir/setup_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
  puts "flow: worst paths in $dir/setup_paths.rpt and $dir/hold_paths.rpt"
}

# Sum the overflow of the global route's congestion report
proc report_routing_estimate {report} {
  set edges 0
  set overflow 0
  if {![file exists $report]} {
    puts "flow: no congested edge, $report not written"
    puts "figure route_overflow_edges 0"
    puts "figure route_overflow_tracks 0"
    return 0
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> amount]} {
      incr edges
      incr overflow $amount
    }
  }
  close $file
  puts "figure route_overflow_edges $edges"
  puts "figure route_overflow_tracks $overflow"
  return $overflow
}

# Take a box out of the placement rows that lie within its height
proc cut_rows_out {x1 y1 x2 y2} {
  set left [to_dbu $x1]
  set right [to_dbu $x2]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [to_dbu $y1] || [$box yMax] > [to_dbu $y2] ||
        [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set left_sites [expr {max(0, ($left - $origin_x) / $spacing)}]
    set right_start [expr {min($sites, ($right - $origin_x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create [block] ${name}_left $site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_start < $sites} {
      odb::dbRow_create [block] ${name}_right $site [expr {$origin_x + $right_start * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $right_start}] $spacing
    }
  }
}
