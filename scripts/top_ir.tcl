# Static drop of the cluster with the engines' current along their supply pins

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/hosur_ldpc/setup.tcl
set out_dir [env_or IR_DIR $build_dir/ir]
set route_dir [env_or IR_ROUTE_DIR $build_dir/route]
set piece [env_or IR_PIECE_UM 5.4]
set limit_pct [env_or IR_LIMIT_PCT 2.0]
set volts [env_or IR_VOLTS 0.7]
set engine_mw $::env(IR_ENGINE_MW)
file mkdir $out_dir

# Split each M6 supply rectangle of the engine's abstract into pieces of at most IR_PIECE_UM.
# The drop analysis draws a block's current at the middle of each supply pin shape, and the
# engine's 170 um stripes would then carry it all to their midpoints, where the engine really
# draws it along their length through its M5 stripes every 2.4 to 2.7 um. A piece of 0 keeps
# the shapes whole.
proc split_supply_pins {source target piece} {
  set in [open $source]
  set out [open $target w]
  set in_supply 0
  set layer ""
  set pieces 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
      set in_supply 1
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set in_supply 0
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$in_supply && $piece > 0 && $layer eq "M6" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set count [expr {max(1, int(ceil(($x2 - $x1) / $piece)))}]
      set step [expr {($x2 - $x1) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x1 + $index * $step}]
        set right [expr {$index == $count - 1 ? $x2 : $x1 + ($index + 1) * $step}]
        puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
        incr pieces
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return $pieces
}

# Read the routed cluster with the split abstract
set engine_lef [file join $out_dir $engine.lef]
set pieces [split_supply_pins [lindex $engine_lefs 0] $engine_lef $piece]
puts "top_ir: engine supply pins in $pieces pieces of at most $piece um"
read_views [dict create slow SS] [list $engine_lef] [dict create slow [dict get $engine_libs slow]]
puts "top_ir: routed layout and parasitics from $route_dir"
read_def $route_dir/$design.def
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $route_dir/$design.spef

# Take the platform's wire model, and give M8 and M9 the extraction rules' resistance,
# which the platform leaves out
read_parasitic_model
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set each engine's power from its own sign-off run. The top's own cells switch nothing here,
# leaving their leakage, since STA's default activity would give them three times the
# workload's power; the engines draw 95% of the cluster's power.
set_power_activity -global -activity 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $engine} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$engine_mw / 1000.0}]
  }
}

# Analyze each rail from the bumps and report its worst drop
set failed 0
foreach net {VDD VSS} {
  set vsrc [file join $build_dir power $net.vsrc]
  if {![file exists $vsrc]} {
    error "top_ir: $vsrc is missing"
  }
  set sources [open [file join $out_dir $net.vsrc] w]
  set feeds [open $vsrc]
  while {[gets $feeds line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 4} {
      error "top_ir: unparsed bump line in $vsrc: $line"
    }
    puts $sources [join [lreplace $fields 3 3 [expr {$net eq "VDD" ? $volts : 0.0}]] ,]
  }
  close $feeds
  close $sources
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  set voltage_file [file join $out_dir $net.voltage.csv]
  analyze_power_grid -net $net -vsrc [file join $out_dir $net.vsrc] -voltage_file $voltage_file

  # Worst drop over every instance terminal of the rail
  set worst 0.0
  set where ""
  set csv [open $voltage_file]
  gets $csv
  set rows 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name ($x, $y)"
    }
    incr rows
  }
  close $csv
  if {$rows == 0} {
    error "top_ir: $voltage_file holds no voltage"
  }
  set pct [expr {100.0 * $worst / $volts}]
  puts [format "figure ir_drop_%s_pct %.3f" $net $pct]
  if {$pct > $limit_pct} {
    puts [format "top_ir: FAIL %s drops %.2f mV (%.3f%%, limit %.1f%%) at %s" $net [expr {$worst * 1000}] $pct $limit_pct $where]
    incr failed
  } else {
    puts [format "top_ir: PASS %s drops %.2f mV (%.3f%%, limit %.1f%%) at %s" $net [expr {$worst * 1000}] $pct $limit_pct $where]
  }
}
if {$failed > 0} {
  exit 1
}
