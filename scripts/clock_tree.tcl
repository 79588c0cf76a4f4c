# Clock tree skew and insertion delay

# Read one corner's views and the layout
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/ldpc_engine/setup.tcl
set corner [env_or CORNER slow]
set corners [dict create $corner [dict get $view_corners $corner]]
set layout $::env(CLOCK_DEF)
set limit_skew [env_or PORT_SKEW_LIMIT 30]
set clock_name core_clk

read_design_views
if {![file exists $layout]} {
  error "clock_tree: $layout is missing"
}
read_def $layout
puts "clock_tree: $layout at the $corner corner"

# Time the ports from the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitic_model
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Fail on a clock that reaches its registers without a tree
set direct 0
foreach pin [get_pins -of_objects [get_nets $clock_name]] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr direct
  }
}
if {$direct > 0} {
  error "clock_tree: $direct registers hang on the $clock_name port net, no tree is built"
}

# Register clock pins and their latency, midway between early and late
proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early > 1e20 || $late > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set registers {}
set latencies {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || $master eq $memory || [string match ICG* $master]} {
    continue
  }
  set latency [pin_latency $pin]
  if {$latency eq ""} {
    error "clock_tree: no clock arrival at [get_full_name $pin]"
  }
  dict set registers [get_full_name $cell] $latency
  lappend latencies $latency
}
if {[llength $latencies] == 0} {
  error "clock_tree: $clock_name reaches no register"
}
set fewest [tcl::mathfunc::min {*}$latencies]
set most [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
if {$most < 1.0} {
  error "clock_tree: $clock_name has no insertion delay, the clock is ideal"
}
puts [format "figure clock_registers %d" [llength $latencies]]
puts [format "figure clock_latency_min_ps %.1f" $fewest]
puts [format "figure clock_latency_max_ps %.1f" $most]
puts [format "figure clock_latency_mean_ps %.1f" $mean]
puts [format "figure clock_skew_ps %.1f" [expr {$most - $fewest}]]

# Registers on port paths, against the mean
set port_registers {}
set inputs [lsearch -all -inline -not [all_inputs] [get_ports $clock_name]]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set worst 0.0
set worst_name ""
set counted 0
foreach name [dict keys $port_registers] {
  if {![dict exists $registers $name]} {
    continue
  }
  incr counted
  set offset [expr {[dict get $registers $name] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
if {$counted == 0} {
  error "clock_tree: no register on a port path"
}
puts [format "figure port_registers %d" $counted]
puts [format "figure port_skew_ps %.1f" $worst]
puts "clock_tree: farthest port register from the mean: $worst_name"

# Memories against the mean
foreach inst [get_cells -hierarchical -filter "ref_name == $memory"] {
  set latency [pin_latency [get_pins [get_full_name $inst]/clk]]
  if {$latency eq ""} {
    error "clock_tree: [get_full_name $inst] is not clocked"
  }
  puts [format "clock_tree: %s clock at %.1f ps, %+.1f ps from the mean" [get_full_name $inst] $latency \
    [expr {$latency - $mean}]]
}

if {abs($worst) > $limit_skew} {
  puts [format "clock_tree: FAIL, a port register lies %.1f ps from the mean, over %.1f ps" $worst $limit_skew]
  exit 1
}
puts "clock_tree: PASS"
