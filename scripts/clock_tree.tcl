# Clock tree skew and insertion delay

# Read one corner's views and the layout of the engine, or of the cluster
set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : "ldpc_engine"}]
if {$level ni {ldpc_engine hosur_ldpc}} {
  error "clock_tree: unknown level $level"
}
source $root/flow/$level/setup.tcl
set corner [env_or CORNER slow]
if {$level eq "ldpc_engine"} {
  set corners [dict create $corner [dict get $view_corners $corner]]
  set clock_names {core_clk}
  set clock_layer M5
} else {
  if {![dict exists $corners $corner]} {
    error "clock_tree: no engine view for the $corner corner"
  }
  set corners [dict create $corner [dict get $corners $corner]]
  set clock_names {core_clk apb_clk}
  set clock_layer M6
}
set layout $::env(CLOCK_DEF)
set limit_skew [env_or PORT_SKEW_LIMIT 30]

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
set_wire_rc -clock -layer $clock_layer
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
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

# Skew of one clock's registers, and of its port registers against their mean; returns
# the mean and the worst port offset
proc measure_clock {clock_name suffix} {
  global memory level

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

  set registers {}
  set latencies {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical] ||
        ($level eq "ldpc_engine" && $master eq $memory) || [string match ICG* $master] ||
        ($level eq "hosur_ldpc" && $master eq $::engine)} {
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
  puts [format "figure clock_registers%s %d" $suffix [llength $latencies]]
  puts [format "figure clock_latency_min_ps%s %.1f" $suffix $fewest]
  puts [format "figure clock_latency_max_ps%s %.1f" $suffix $most]
  puts [format "figure clock_latency_mean_ps%s %.1f" $suffix $mean]
  puts [format "figure clock_skew_ps%s %.1f" $suffix [expr {$most - $fewest}]]

  # Registers on port paths of this clock, against the mean
  set port_registers {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk apb_clk}} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -to [get_clocks $clock_name] -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -from [get_clocks $clock_name] -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 1] {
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
    error "clock_tree: no $clock_name register on a port path"
  }
  puts [format "figure port_registers%s %d" $suffix $counted]
  puts [format "figure port_skew_ps%s %.1f" $suffix $worst]
  puts "clock_tree: farthest $clock_name port register from the mean: $worst_name"
  return [list $mean $worst]
}

set failed 0
foreach clock_name $clock_names {
  set suffix [expr {$clock_name eq "core_clk" ? "" : "_$clock_name"}]
  lassign [measure_clock $clock_name $suffix] mean worst
  if {abs($worst) > $limit_skew} {
    puts [format "clock_tree: FAIL, a %s port register lies %.1f ps from the mean, over %.1f ps" \
      $clock_name $worst $limit_skew]
    set failed 1
  }
  if {$clock_name eq "core_clk"} {
    set core_mean $mean
  }
}

# Memories against the mean
if {$level eq "ldpc_engine"} {
  foreach inst [get_cells -hierarchical -filter "ref_name == $memory"] {
    set latency [pin_latency [get_pins [get_full_name $inst]/clk]]
    if {$latency eq ""} {
      error "clock_tree: [get_full_name $inst] is not clocked"
    }
    puts [format "clock_tree: %s clock at %.1f ps, %+.1f ps from the mean" [get_full_name $inst] $latency \
      [expr {$latency - $core_mean}]]
  }
}

# Engines' registers, at their clock pin plus the insertion delay of their view, against
# the mean of the top's own registers
if {$level eq "hosur_ldpc"} {
  set lib_file [dict get $engine_libs $corner]
  set file [open $lib_file]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}] $text -> value]} {
      error "clock_tree: no $kind in $lib_file"
    }
    lappend paths $value
  }
  set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts [format "figure engine_insertion_ps %.1f" $insertion]
  set offsets {}
  foreach inst [get_cells -filter "ref_name == $engine"] {
    set latency [pin_latency [get_pins [get_full_name $inst]/core_clk]]
    if {$latency eq ""} {
      error "clock_tree: [get_full_name $inst] is not clocked"
    }
    set offset [expr {$latency + $insertion - $core_mean}]
    lappend offsets $offset
    puts [format "clock_tree: %s pin at %.1f ps, registers %+.1f ps from the top's mean" [get_full_name $inst] \
      $latency $offset]
  }
  if {[llength $offsets] != 8} {
    error "clock_tree: [llength $offsets] engines found, expected 8"
  }
  puts [format "figure engine_offset_min_ps %.1f" [tcl::mathfunc::min {*}$offsets]]
  puts [format "figure engine_offset_max_ps %.1f" [tcl::mathfunc::max {*}$offsets]]
}

if {$failed} {
  exit 1
}
puts "clock_tree: PASS"
