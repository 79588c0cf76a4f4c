# Cluster ECO 2: stream-input chain timing

source [file join [file dirname [info script]] setup.tcl]

set start_db [env_or ECO_START build/eco1/hosur_ldpc/route/hosur_ldpc.odb]
set start_spef [env_or ECO_SPEF $build_dir/eco/start.spef]
set mode [env_or SIGNOFF_MODE func]
set corner [env_or CORNER fast]
set table_dir [env_or TRIM_DIR [stage_dir eco]]

# Load one corner alone, and the wires before the constraints, as sign-off does. With both
# corners, or with estimated wires, the port budgets take another reference register and
# hold at the stream inputs reads 3 ps lower than sign-off's.
set corners [dict create $corner [dict get $corners $corner]]
read_design_views
read_db $start_db
puts "trim: loaded $start_db"
read_spef $start_spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set side [expr {$corner eq "fast" ? "min" : "max"}]
puts "trim: $mode mode, $corner corner, $side paths"

# Keep the registers that the port budgets count from, for flat timing
file mkdir $table_dir
set reference [open $table_dir/reference_${corner}_$mode.txt w]
foreach clock {core_clk apb_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "trim: the port budgets of $clock have no reference register"
  }
  set pin [get_full_name [lindex $words [expr {$at + 1}]]]
  puts $reference "$clock $pin"
  puts "trim: port budgets of $clock count from $pin"
}
close $reference

proc is_buffer {master} {
  if {![dict exists $::buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_masters $master [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return [dict get $::buffer_masters $master]
}
set buffer_masters {}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_arrival {iterm edge} {
  return [get_property [iterm_pin $iterm] arrival_${::side}_$edge]
}

# Used stream inputs
set ports {}
for {set bit 0} {$bit < 240} {incr bit} {
  lappend ports "s_axis_tdata\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "s_axis_tuser\[$bit\]"
}
lappend ports s_axis_tvalid s_axis_tlast

file mkdir $table_dir
set table_file $table_dir/trim_${mode}_$corner.tsv
set table [open $table_file w]
puts $table "# kind\tport\tindex or edge\tcell or endpoint\tmaster\tfanout\trise_ps\tfall_ps or slack_ps"
set cells 0
set ends 0
foreach port $ports {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "trim: no port $port"
  }

  # Follow the port through buffers that drive one pin each
  set net [$bterm getNet]
  set index 0
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > ($index == 0 ? 1 : 0)} {
      break
    }
    set input [lindex $loads 0]
    set inst [$input getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $master]} {
      break
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set next [$output getNet]
    set fanout [expr {$next eq "NULL" ? 0 : [llength [net_loads $next]] + [llength [$next getBTerms]]}]
    set delays {}
    foreach edge {rise fall} {
      lappend delays [format %.4f [expr {[pin_arrival $output $edge] - [pin_arrival $input $edge]}]]
    }
    puts $table [join [list cell $port $index [$inst getName] $master $fanout {*}$delays] \t]
    incr cells
    incr index
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }

  # Worst path to each endpoint behind the port, by the edge that leaves it
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set slack [format %.4f [sta::time_sta_ui [$end slack]]]
      puts $table [join [list end $port $edge [get_full_name [$end pin]] [$end check_role] - - $slack] \t]
      incr ends
    }
  }
}

# Worst slack of the whole level
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts $table [join [list worst $side [format %.4f $worst]] \t]
close $table
puts "trim: [llength $ports] ports, $cells buffers, $ends path ends in $table_file"
puts [format "figure %s_%s_worst_slack_ps %.1f" $mode $corner $worst]
