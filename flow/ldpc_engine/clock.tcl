# Engine clock tree

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage place
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the memories off the clock, or the tree builder gives them a macro tree of their own
foreach inst [macro_insts $memory] {
  [$inst findITerm clk] disconnect
}

# Build the register tree to the sign-off slew and port skew limits, which the router's
# own tree options take where it has them
set clock_slew 45
set clock_skew 25
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {![run_hook build_clock_tree]} {
  clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers
}

# Hang each memory on a buffer of its own beside the nearest leaf buffer and fed from the
# same net, so that the memory is clocked with the registers around it. The new buffer
# drives the wire to the clock pin, which keeps the upper levels of the tree as built. The
# clock pins of the top bank lie in the core's corners, 40 to 80 um from any register, so a
# memory that far is fed one level higher for each 40 um, to make up for the wire.
set level_reach 40.0

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "flow: [$inst getName] has no input net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf buffers of registers that no clock gate lies ahead of
proc free_leaf_drivers {} {
  set drivers {}
  foreach inst [scan_flops] {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf ne "" && ![dict exists $drivers [$leaf getName]]} {
      dict set drivers [$leaf getName] $leaf
    }
  }
  set free {}
  dict for {name leaf} $drivers {
    set gated 0
    set driver $leaf
    while {$driver ne ""} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      set driver [net_driver [input_net $driver]]
    }
    if {!$gated} {
      lappend free $leaf
    }
  }
  return $free
}

set leaves [free_leaf_drivers]
puts "flow: [llength $leaves] leaf buffers outside clock gates"
foreach inst [macro_insts $memory] {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [to_um $pin_x]
  set pin_y [to_um $pin_y]
  set nearest ""
  foreach leaf $leaves {
    lassign [inst_center $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [input_net $nearest]
  set lead [expr {int($best / $level_reach)}]
  for {set level 0} {$level < $lead} {incr level} {
    set feed [input_net [net_driver $feed]]
  }
  $pin connect $feed
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [inst_center $nearest] -buffer_name memory_clock -net_name memory_clock
  puts [format "flow: %s clocked beside %s, %.1f um away, from %s" [$inst getName] [$nearest getName] \
    $best [$feed getName]]
}

# Even the tree out again with the memories on it
run_hook even_clock_tree
set_propagated_clock [all_clocks]
detailed_placement

# Put a buffer on each input that meets a logic gate directly, as load_valid does; inputs
# that meet only buffers, inverters, flops or clock gates keep their nets
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
      [$bterm getName] eq "core_clk"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name port_buffer
    puts "flow: buffer put on [$bterm getName]"
  }
}

# Time the ports from the built tree
read_built_constraints

# Repair setup, then hold, on the propagated clocks
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set clock_dir [stage_dir clock]
save_stage clock
write_def $clock_dir/$design.def
estimate_parasitics -placement
report_stage_timing $clock_dir
report_density
