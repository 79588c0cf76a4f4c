# Layout timing behind a timing view

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/util.tcl
source $root/flow/common/platform.tcl
sta::set_thread_count [env_or THREADS 4]

set level [env_or VIEW_LEVEL ldpc_engine]
set corner [env_or VIEW_CORNER slow]
set processes {slow SS typ TT fast FF}
if {![dict exists $processes $corner]} {
  error "check_views: unknown corner $corner"
}
foreach name {VIEW_NETLIST VIEW_SPEF VIEW_SDC} {
  if {![file readable [env_or $name ""]]} {
    error "check_views: $name '[env_or $name ""]' is missing"
  }
}
puts "check_views: $level at the $corner corner"

# Read one corner's cells and the level's macros
define_corners $corner
foreach lib [cell_libraries [dict get $processes $corner]] {
  read_liberty $lib
}
foreach lib [env_or VIEW_MACRO_LIBS ""] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $level

# Time the built tree on the routed wires, with the constraints the views were written from
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
puts "check_views: layout read"
puts "check_views units [format %.6g [sta::time_sta_ui 1e-12]] [format %.6g [sta::capacitance_sta_ui 1e-15]]"

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

# Setup and hold that each input puts on the ports' clocks, derated as timed. A port's
# figure is its path to the pin less the capture clock's latency, plus the check's margin,
# and it is worked out path by path, so that the reference pin of the port's input delay
# and its pessimism credit drop out. Ends under a maximum delay exception have no such
# figure and are only named.
set clock_ports [lmap clock [all_clocks] {clock_port $clock}]
foreach port [lsort [lmap item [all_inputs] {get_full_name $item}]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach edge {rise fall} {
      set worst {}
      set excepted {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL" || $clock eq ""} {
          continue
        }
        set name [clock_port $clock]
        if {[$end is_path_delay]} {
          dict set excepted $name 1
          continue
        }
        if {![$end is_check] && ![$end is_gated_clock]} {
          continue
        }
        set start [[[$end path] start_path] arrival]
        set delay [expr {[$end data_arrival_time] - $start}]
        if {$side eq "max"} {
          set figure [expr {$delay - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure [expr {[$end target_clk_delay] - $delay + [$end margin]}]
        }
        if {![dict exists $worst $name] || $figure > [dict get $worst $name]} {
          dict set worst $name $figure
        }
      }
      dict for {name figure} $worst {
        puts "check_views figure $check $port $name $edge [ps $figure]"
      }
      foreach name [dict keys $excepted] {
        if {![dict exists $worst $name]} {
          puts "check_views excepted $check $port $name $edge"
        }
      }
    }
  }
}

# Clock to output and insertion delay without the on-chip derates, since a parent's
# own derates apply to these arcs of the view again
unset_timing_derate
foreach port [lsort [lmap item [all_outputs] {get_full_name $item}]] {
  puts "check_views load $port [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]"
  foreach clock [all_clocks] {
    set name [clock_port $clock]
    set edges [list rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
    foreach side {max min} {
      set arc [dict get {max late min early} $side]
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $side] 0]
        if {$end eq "" || [$end is_unconstrained]} {
          continue
        }
        if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v])} [[$end path] tag] -> launch mark] || $launch ne [get_name $clock]} {
          error "check_views: no launching edge of [get_name $clock] in the path to $port"
        }
        set time [expr {[sta::time_sta_ui [$end data_arrival_time]] - [dict get $edges [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        puts "check_views figure $arc $port $name $edge [format %.3f $time]"
      }
    }
  }
}

# Earliest and latest clock arrival at every sink, a hardened block's own tree included
with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 3}
set clock ""
set edge ""
foreach line [split $latency "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> name]} {
    set clock [clock_port [get_clocks $name]]
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
    if {$clock eq "" || $edge eq ""} {
      error "check_views: latency line outside a clock section: $line"
    }
    puts "check_views figure insertion_min $clock $clock $edge $early"
    puts "check_views figure insertion_max $clock $clock $edge $late"
  }
}
puts "check_views: done"
