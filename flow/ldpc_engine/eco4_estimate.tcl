# Engine ECO 4: timing and power pass of the downsizing candidates

source [file join [file dirname [info script]] setup.tcl]

set start_db [env_or ECO_START build/eco2/ldpc_engine/route/ldpc_engine.odb]
set start_spef [env_or ECO_SPEF build/eco2/ldpc_engine/route/ldpc_engine.spef]
set pass [env_or ESTIMATE_PASS check]
set mode [env_or SIGNOFF_MODE func]
set corner [env_or CORNER slow]
set out_dir [env_or ESTIMATE_DIR [stage_dir eco]]
set tag ${mode}_$corner
file mkdir $out_dir

# Load one corner alone, and the wires before the constraints, as sign-off does
set corners [dict create $corner [dict get $view_corners $corner]]
if {$pass eq "power"} {
  foreach lib [cell_libraries [dict get $view_corners $corner]] {
    read_liberty $lib
  }
  read_liberty $lib_dir/$memory.lib
} else {
  read_design_views
}
read_db $start_db
puts "estimate: loaded $start_db, $corner corner, $mode mode, pass $pass"
read_spef $start_spef
set overlay [env_or ESTIMATE_SPEF ""]
if {$overlay ne ""} {
  read_spef $overlay
  puts "estimate: estimated wires from $overlay"
}

# Time with the mode's constraints, or take power with the port loads and activity alone, as
# sign-off's power pass does
if {$pass ne "power"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [env_or ESTIMATE_PORTS ""]
}

# Cells that keep their size whatever their slack
proc fixed_master {name} {
  foreach pattern {*DFF* *SDF* *DHL* *DLL* *ICG* fakeram* TAPCELL* DECAP* FILLER* TIEHI* TIELO*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

# Drive of a master name, as a number, and its function and threshold
proc master_parts {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|SL|R)$} $name -> function drive variant vt]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value "0$value"
  }
  return [list $function $value $vt]
}

# Pin shapes' centres in a master, in um from its origin
proc mterm_centres {master} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    dict set centres [$mterm getName] [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $centres
}

if {$pass eq "candidates"} {
  set db [ord::get_db]

  # Index the masters the libraries offer by function and threshold, leaving out the sizes
  # that the flow never places unless all are asked for
  set sizes [env_or ESTIMATE_SIZES flow]
  set family {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set parts [master_parts $name]
      if {$parts eq "" || ($sizes eq "flow" && ([string match *xp* $name] || [string match *x1p* $name]))} {
        continue
      }
      lassign $parts function value vt
      dict lappend family "$function $vt" [list $value $master]
    }
  }

  # Walk the clock network from the clock port to the register and memory pins
  set clock_insts {}
  set queue [list [[[block] findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $clock_insts $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match *SDF* $master] || [string match fakeram* $master]} {
        continue
      }
      dict set clock_insts $name 1
      foreach out [signal_iterms $inst] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  puts "estimate: [dict size $clock_insts] cells on the clock network"

  # Nets of the port cones: forward from each input to the first registers, and back from
  # each output to the last ones
  set cone_nets {}
  set queue {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] eq "core_clk"} {
      continue
    }
    lappend queue [list $net [$bterm getIoType]]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net direction
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $cone_nets $name]} {
      continue
    }
    dict set cone_nets $name 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[fixed_master [[$inst getMaster] getName]] || [dict exists $clock_insts [$inst getName]]} {
        continue
      }
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        foreach out [signal_iterms $inst] {
          if {[$out isOutputSignal]} {
            lappend queue [list [$out getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        foreach in [signal_iterms $inst] {
          if {[$in isInputSignal]} {
            lappend queue [list [$in getNet] OUTPUT]
          }
        }
      }
    }
  }
  puts "estimate: [dict size $cone_nets] nets in the port cones"

  # Worst setup slack through each net, from its driver
  proc net_slack {net} {
    if {[dict exists $::net_slacks [$net getName]]} {
      return [dict get $::net_slacks [$net getName]]
    }
    set worst 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    dict set ::net_slacks [$net getName] $worst
    return $worst
  }
  set net_slacks {}
  set setup_floor [env_or ESTIMATE_SETUP_PS 40]

  # Choose each cell's smallest size of the same function, threshold, pins and no greater width
  set table [open $out_dir/candidates.tsv w]
  puts $table "# instance\tmaster\tsmaller_masters\twidth_saved_um\tworst_net_slack_ps\tnets"
  set access [open $out_dir/access.tsv w]
  puts $access "# instance\tnew_master\tpin\tnet\taccess_change_um"
  set counts [dict create cells 0 fixed 0 clock 0 spare 0 cone 0 no_size 0 slack 0 chosen 0]
  foreach inst [[block] getInsts] {
    dict incr counts cells
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[fixed_master $master_name]} {
      dict incr counts fixed
      continue
    }
    if {[dict exists $clock_insts $name]} {
      dict incr counts clock
      continue
    }
    if {[string match spare_* $name]} {
      dict incr counts spare
      continue
    }
    set iterms [signal_iterms $inst]
    set on_cone 0
    foreach iterm $iterms {
      if {[dict exists $cone_nets [[$iterm getNet] getName]]} {
        set on_cone 1
      }
    }
    if {$on_cone} {
      dict incr counts cone
      continue
    }
    set parts [master_parts $master_name]
    if {$parts eq ""} {
      dict incr counts no_size
      continue
    }
    lassign $parts function value vt
    set pins [lsort [dict keys [mterm_centres $master]]]
    set choices {}
    foreach option [lsort -real -index 0 [dict get $family "$function $vt"]] {
      lassign $option other_value other
      if {$other_value >= $value} {
        break
      }
      if {[$other getWidth] > [$master getWidth] || [lsort [dict keys [mterm_centres $other]]] ne $pins} {
        continue
      }
      lappend choices $other
    }
    set choice [lindex $choices 0]
    if {$choice eq ""} {
      dict incr counts no_size
      continue
    }
    set worst 1e9
    set nets {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      lappend nets [$net getName]
      set slack [net_slack $net]
      if {$slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $setup_floor} {
      dict incr counts slack
      continue
    }
    dict incr counts chosen
    set old_centres [mterm_centres $master]
    foreach other $choices {
      set new_centres [mterm_centres $other]
      foreach iterm $iterms {
        set pin [[$iterm getMTerm] getName]
        lassign [dict get $old_centres $pin] old_x old_y
        lassign [dict get $new_centres $pin] new_x new_y
        puts $access [format "%s\t%s\t%s\t%s\t%.3f" $name [$other getName] $pin [[$iterm getNet] getName] \
          [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]
      }
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.2f\t%s" $name $master_name [join [lmap other $choices {$other getName}] ,] \
      [to_um [expr {[$master getWidth] - [$choice getWidth]}]] $worst [join $nets ,]]
  }
  close $table
  close $access
  dict for {key value} $counts {
    puts "estimate: $key $value"
  }
  exit
}

# Swap the listed cells
set swaps_file [env_or ESTIMATE_SWAPS ""]
set swaps {}
set source [open $swaps_file]
while {[gets $source line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name new_master
  dict set swaps $name $new_master
}
close $source

# Power at the workload activity, before and after
set activity [env_or ESTIMATE_ACTIVITY ""]
if {$pass eq "power"} {
  namespace eval ::so {}
  source $activity
  set before 0.0
  set table [open $out_dir/power_before_$tag.tsv w]
  puts $table "# instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set before [expr {$before + [lindex $power 3]}]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
}

dict for {name new_master} $swaps {
  replace_cell $name $new_master
}
puts "estimate: [dict size $swaps] cells swapped"

if {$pass eq "power"} {
  set after 0.0
  set table [open $out_dir/power_after_$tag.tsv w]
  puts $table "# instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set after [expr {$after + [lindex $power 3]}]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
  puts [format "figure power_before_mw %.6f" [expr {$before * 1e3}]]
  puts [format "figure power_after_mw %.6f" [expr {$after * 1e3}]]
  puts [format "figure power_saving_mw %.6f" [expr {($before - $after) * 1e3}]]
  exit
}

# Worst slack through each net that the stage reroutes, or that runs beside one, from its driver
set side [expr {$corner eq "fast" ? "min" : "max"}]
set nets_file [env_or ESTIMATE_NETS ""]
set source [open $nets_file]
set table [open $out_dir/slack_$tag.tsv w]
puts $table "# net\tkind\tdriver\tslack_ps"
while {[gets $source line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] net_name kind
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "estimate: no net $net_name"
  }
  set worst ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set worst [get_property [sta::find_pin $driver] slack_$side]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
        set worst [get_property [get_ports $driver] slack_$side]
      }
    }
  }
  if {$worst eq "" || $worst > 1e6} {
    puts $table "$net_name\t$kind\t$driver\tunconstrained"
  } else {
    puts $table [format "%s\t%s\t%s\t%.2f" $net_name $kind $driver $worst]
  }
}
close $source
close $table
puts [format "figure worst_slack_%s_ps %.2f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

# Slew and capacitance limits on the whole engine
sta::redirect_file_begin $out_dir/limits_$tag.txt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# Name each violating pin's net, so that the pass can find the cells behind it
set source [open $out_dir/limits_$tag.txt]
set table [open $out_dir/violators_$tag.tsv w]
puts $table "# pin\tnet\tslack"
set violators 0
while {[gets $source line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  set net_name ""
  if {$pin ne "" && $pin ne "NULL"} {
    set net [$pin net]
    if {$net ne "NULL"} {
      set net_name [get_full_name $net]
    }
  }
  puts $table "$pin_name\t$net_name\t$slack"
  incr violators
}
close $source
close $table
puts "figure limit_violators $violators"
puts "estimate: wrote $out_dir/slack_$tag.tsv"
