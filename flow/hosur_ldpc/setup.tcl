# Cluster setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/util.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl

set design hosur_ldpc
set build_root [env_or BUILD_DIR build]
set build_dir [file join $build_root $design]
set netlist [env_or NETLIST $build_dir/synth/$design.v]
set sdc_file [env_or SDC_FILE constraints/$design.sdc]
set_thread_count [env_or THREADS 4]

# Engines come in as the placed engine's abstract and timing views
set corners {slow SS fast FF}
set engine ldpc_engine
set engine_views [file join $build_root $engine abstract]
set engine_lefs [list $engine_views/$engine.lef]
set engine_libs [dict create slow $engine_views/${engine}_slow.lib fast $engine_views/${engine}_fast.lib]

# The top routes signals to M7, and M8 and M9 carry power
set min_layer M2
set max_layer M7

proc read_design_views {} {
  foreach file [concat $::engine_lefs [dict values $::engine_libs]] {
    if {![file exists $file]} {
      error "flow: engine view $file is missing, write the engine abstract first"
    }
  }
  read_views $::corners $::engine_lefs $::engine_libs
}

proc read_constraints {} {
  if {![file exists $::sdc_file]} {
    error "flow: constraints $::sdc_file are missing"
  }
  read_sdc $::sdc_file
  read_parasitic_model
  set_flow_dont_use
  run_hook constraints
  run_hook top_constraints
}

# Clock port that a register's clock pin traces back to, through buffers and gates
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && $candidate ne ""} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Distinct nets on the engines' pins that match the patterns
proc engine_bus_nets {patterns} {
  set nets {}
  foreach inst [macro_insts $::engine] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict size $nets]
}

# Units that belong to each strip, by instance name. The registers that retime the
# configuration and idle buses between the strips stand beside the strip that reads them,
# since the channels hold only repeaters and clock buffers, so the die crossing gets the
# whole cycle ahead of them. The core reset synchronizer stands in the west strip beside
# the core_rst_n pin at the west end of the center channel, and so do the reset
# registers behind it, up to the last stage of each strip's own. Left free, the first
# stage went to the east strip in one run and to the west in the next, and the
# dispatcher's reset then crossed the die twice in one cycle (run R6).
set strip_units {
  west {u_dispatcher.* middle_threshold* middle_max_iter* u_core_reset_sync.* top_reset_n* dispatcher_reset_n*
        engine_reset_n*}
  east {u_collector.* u_engine_counters.* u_cdc_handshake.* u_apb_regs.* u_apb_reset_sync.* middle_idle*
        collector_reset_n* counters_reset_n*}
}

# Registers at either end of the buses between the strips, which stand in the lower row's
# band so that those buses cross the engines in it
set strip_crossings {u_dispatcher.engine_idle* middle_* u_engine_counters.cfg_threshold* u_engine_counters.cfg_max_iter*}

# Order the core chain down the west strip and up the east strip, each row in a snake,
# so that it crosses the engines once, from the strip whose clock arrives first to the
# one whose clock arrives later. The split is at the die's middle, since the strips
# hold unequal numbers of flops.
proc strip_chain_order {flops {bin 5.4}} {
  set middle [to_um [[[block] getDieArea] xCenter]]
  set sides [dict create west {} east {}]
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {int(floor($y / $bin))}]
    set along [expr {($row % 2) ? -$x : $x}]
    if {$x < $middle} {
      dict lappend sides west [list $inst [expr {-$row}] $along]
    } else {
      dict lappend sides east [list $inst $row [expr {-$along}]]
    }
  }
  set order {}
  foreach side {west east} {
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 [dict get $sides $side]]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc is_engine {inst} {
  return [expr {[[$inst getMaster] getName] eq $::engine}]
}

# Engine row (0 lower, 1 upper) whose bus pins a net reaches directly or through one
# buffer or inverter. Single-bit controls are left out, since they meet in logic that
# serves both rows.
proc net_engine_rows {net {depth 0}} {
  set rows {}
  if {$net eq "NULL"} {
    return $rows
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_engine $inst]} {
      if {![string match {*\[*} [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend rows [expr {[$inst getOrient] eq "R0" ? 0 : 1}]
    } elseif {$depth == 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} {
          lappend rows {*}[net_engine_rows [$other getNet] 1]
        }
      }
    }
  }
  return [lsort -unique $rows]
}

# Buffers and inverters between a register and the engines' pins
proc buffer_neighbors {inst} {
  set result {}
  foreach pin {QN D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [regexp {^(BUF|INV)} [[$other getMaster] getName]] &&
          [llength [net_engine_rows [[$other findITerm Y] getNet] 1]] > 0} {
        lappend result $other
      }
    }
  }
  return $result
}

# Fence the top's own cells into the strips for global placement. Registers of the strip
# units go to their strip, and those that talk to one row of engines to that row's band
# height, so that the buses leave the strips along the bands. Other cells follow the
# registers they connect to.
proc fence_strips {} {
  set core [[block] getCoreArea]
  set left 1e9
  set right -1e9
  set bands {}
  foreach inst [macro_insts $::engine] {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set row [expr {[$inst getOrient] eq "R0" ? 0 : 1}]
    dict set bands $row [list [expr {[$box yMin] + [$box dy] / 3}] [expr {[$box yMin] + 2 * [$box dy] / 3}]]
  }
  lassign [dict get $bands 0] lower_bottom lower_top
  lassign [dict get $bands 1] upper_bottom upper_top
  set spans [dict create west [list [$core xMin] $left] east [list $right [$core xMax]]]

  # Regions must not overlap: the rest of a strip lies below, between and above the bands
  set regions {}
  foreach side {west east} {
    lassign [dict get $spans $side] x1 x2
    set rest [odb::dbRegion_create [block] ${side}_strip]
    odb::dbBox_create $rest $x1 [$core yMin] $x2 $lower_bottom
    odb::dbBox_create $rest $x1 $lower_top $x2 $upper_bottom
    odb::dbBox_create $rest $x1 $upper_top $x2 [$core yMax]
    dict set regions $side all $rest
    foreach row {0 1} {
      set region [odb::dbRegion_create [block] ${side}_band$row]
      lassign [dict get $bands $row] y1 y2
      odb::dbBox_create $region $x1 $y1 $x2 $y2
      dict set regions $side $row $region
    }
  }

  # Seed with the registers and their buffers to the engines
  set home {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach side {west east} {
      foreach pattern [dict get $::strip_units $side] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        set rows [lsort -unique [concat [net_engine_rows [[$inst findITerm QN] getNet]] \
          [net_engine_rows [[$inst findITerm D] getNet]]]]
        set key [expr {[llength $rows] == 1 ? $rows : "all"}]
        foreach crossing $::strip_crossings {
          if {[string match $crossing [$inst getName]]} {
            set key 0
          }
        }
        dict set home $inst [list $side $key]
        if {$key ne "all"} {
          foreach neighbor [buffer_neighbors $inst] {
            dict set home $neighbor [list $side $key]
          }
        }
      }
    }
  }

  # Give the logic the home of the registers it feeds, and where it feeds both strips
  # or none, the home of those that feed it, a stage of logic at a time
  set free {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![dict exists $home $inst]} {
      lappend free $inst
    }
  }
  foreach direction {loads drivers} {
    for {set pass 0} {$pass < 32 && [llength $free] > 0} {incr pass} {
      set left_over {}
      set found {}
      foreach inst $free {
        set votes {}
        set waiting 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
          }
          if {($direction eq "loads") != [$iterm isOutputSignal]} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if {$neighbor eq $inst} {
              continue
            }
            if {[dict exists $home $neighbor]} {
              dict incr votes [dict get $home $neighbor]
            } elseif {[[$neighbor getMaster] getType] eq "CORE"} {
              set waiting 1
            }
          }
        }
        set sides [lsort -unique [lmap key [dict keys $votes] {lindex $key 0}]]
        if {[dict size $votes] == 0 || ($direction eq "loads" && ([llength $sides] > 1 || ($waiting && $pass < 16)))} {
          lappend left_over $inst
        } else {
          dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
      }
      set home [dict merge $home $found]
      set free $left_over
    }
  }

  set counts {}
  dict for {inst place} $home {
    lassign $place side key
    [dict get $regions $side $key] addInst $inst
    dict incr counts "$side $key"
  }
  dict for {place count} $counts {
    puts "flow: fence [lindex $place 0] [lindex $place 1]: $count cells"
  }
  puts "flow: [llength $free] cells left free"
}

# Drop the fences once global placement has used them, so that repairs may put
# repeaters in the channels
proc release_fences {} {
  foreach region [[block] getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}

# Bus repeaters: one in each vertical channel that a bus crosses, at a height within the
# band of the engines' row, so that the wires between them run in the band. The buses are
# the nets on the engines' side pins and the nets between the strips.
set bus_pins {load_* cfg_* result_* status_*}
set bus_buffer BUFx12f_ASAP7_75t_L

proc engine_columns {} {
  set columns {}
  foreach inst [macro_insts $::engine] {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
  set result {}
  foreach x [lsort -integer [dict keys $columns]] {
    lappend result [list $x [dict get $columns $x]]
  }
  return $result
}

proc row_bands {} {
  set bands {}
  foreach inst [macro_insts $::engine] {
    set box [$inst getBBox]
    set row [expr {[$inst getOrient] eq "R0" ? 0 : 1}]
    dict set bands $row [list [expr {[$box yMin] + [$box dy] / 3}] [expr {[$box yMin] + 2 * [$box dy] / 3}]]
  }
  return $bands
}

# Pins of a net as {iterm x y} with the driver first, or {} where the net is no bus
proc bus_net_pins {net west east} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 16} {
    return {}
  }
  set driver {}
  set loads {}
  set rows {}
  set side_pins 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[is_engine $inst]} {
      set name [[$iterm getMTerm] getName]
      set matched 0
      foreach pattern $::bus_pins {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        return {}
      }
      incr side_pins
      lappend rows [expr {[$inst getOrient] eq "R0" ? 0 : 1}]
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set rows [lsort -unique $rows]
  if {[llength $rows] > 1} {
    return {}
  }
  set xs [lmap pin [concat [list $driver] $loads] {lindex $pin 1}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$side_pins == 0 && !($low < $west && $high > $east)} {
    return {}
  }
  return [list [expr {$rows eq "" ? 0 : $rows}] [concat [list $driver] $loads]]
}

proc insert_bus_repeaters {} {
  set columns [engine_columns]
  set channels {}
  for {set index 1} {$index < [llength $columns]} {incr index} {
    lappend channels [expr {([lindex $columns $index-1 1] + [lindex $columns $index 0]) / 2}]
  }
  set west [lindex $columns 0 0]
  set east [lindex $columns end 1]
  set bands [row_bands]

  # Collect the buses of each row, ordered by height so that their wires do not cross
  set buses {0 {} 1 {}}
  foreach net [[block] getNets] {
    set found [bus_net_pins $net $west $east]
    if {$found eq ""} {
      continue
    }
    lassign $found row pins
    set crossed 0
    set xs [lmap pin $pins {lindex $pin 1}]
    foreach channel $channels {
      if {$channel > [tcl::mathfunc::min {*}$xs] && $channel < [tcl::mathfunc::max {*}$xs]} {
        incr crossed
      }
    }
    if {$crossed == 0} {
      continue
    }
    set heights [lmap pin [lrange $pins 1 end] {lindex $pin 2}]
    dict lappend buses $row [list $net [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $pins]
  }

  set count 0
  set margin [to_dbu 1.0]
  dict for {row list} $buses {
    lassign [dict get $bands $row] bottom top
    set ordered [lsort -real -index 1 $list]
    set total [llength $ordered]
    set index 0
    foreach entry $ordered {
      lassign $entry net height pins
      set y [expr {$bottom + $margin + ($index + 0.5) * ($top - $bottom - 2 * $margin) / $total}]
      incr index
      lassign [lindex $pins 0] driver driver_x driver_y
      set loads [lrange $pins 1 end]

      # Strengthen a cell driver where the bus starts
      if {![is_engine [$driver getInst]]} {
        set buffer [insert_buffer -buffer_cell $::bus_buffer -net [get_nets [$net getName]] \
          -location [list [to_um $driver_x] [to_um $driver_y]] -buffer_name bus_driver -net_name bus_wire]
        set_dont_touch $buffer
        incr count
      }

      # Chain repeaters through the channels, outward from the driver on each side
      foreach direction {1 -1} {
        set side {}
        foreach load $loads {
          if {([lindex $load 1] - $driver_x) * $direction > 0} {
            lappend side $load
          }
        }
        set crossed {}
        foreach channel $channels {
          if {($channel - $driver_x) * $direction > 0} {
            lappend crossed [expr {$direction * $channel}]
          }
        }
        foreach key [lsort -integer $crossed] {
          set channel [expr {$direction * $key}]
          set beyond {}
          foreach load $side {
            if {([lindex $load 1] - $channel) * $direction > 0} {
              lappend beyond [iterm_pin [lindex $load 0]]
            }
          }
          if {[llength $beyond] == 0} {
            break
          }
          set buffer [insert_buffer -buffer_cell $::bus_buffer -load_pins $beyond \
            -location [list [to_um $channel] [to_um $y]] -buffer_name bus_repeater -net_name bus_wire]
          set_dont_touch $buffer
          incr count
        }
      }
    }
  }
  puts "flow: [llength [dict get $buses 0]] buses in the lower band, [llength [dict get $buses 1]] in the upper, $count repeaters"
}

# Timing pin of an instance pin, with the bus index taken literally
proc iterm_pin {iterm} {
  set name [string map {[ \[ ] \]} [[$iterm getMTerm] getName]]
  set pin [get_pins -quiet [[$iterm getInst] getName]/$name]
  if {[llength $pin] != 1} {
    error "flow: no single pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}
