# Cluster ECO 3: timing-only pass of the sector error tap

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco3 tap.tcl]

set start_db [env_or ECO_START build/eco2/hosur_ldpc/route/hosur_ldpc.odb]
set start_spef [env_or ECO_SPEF build/eco2/hosur_ldpc/route/hosur_ldpc.spef]
set mode [env_or SIGNOFF_MODE func]
set corner [env_or CORNER slow]
set out_dir [env_or ESTIMATE_DIR [stage_dir eco]]
set tag ${mode}_$corner

# Load one corner alone, and the wires before the constraints, as sign-off does
set corners [dict create $corner [dict get $corners $corner]]
read_design_views
read_db $start_db
puts "estimate: loaded $start_db"
read_spef $start_spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set side [expr {$corner eq "fast" ? "min" : "max"}]
puts "estimate: $mode mode, $corner corner, $side paths"

# Write the worst path through each net, or to the tapped register's D
proc report_nets {table kind nets} {
  foreach net $nets {
    set name [$net getName]
    set paths [find_timing_paths -path_delay $::side -through [get_nets $name] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $table "$kind\t$name\tnone\t-\t-"
      continue
    }
    set path [lindex $paths 0]
    puts $table [format "%s\t%s\t%.2f\t%s\t%s" $kind $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set paths [find_timing_paths -path_delay $::side -to [get_pins "$::eco3_register/D"] -group_path_count 1]
  set path [lindex $paths 0]
  puts $table [format "%s\t%s\t%.2f\t%s\t%s" $kind "$::eco3_register/D" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Pin position in um
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [to_um $x] [to_um $y]]
}

file mkdir $out_dir
set table [open $out_dir/estimate_$tag.tsv w]
puts $table "# kind\tnet\tslack_ps\tstartpoint\tendpoint"

# Routed layout: the changed nets as listed, on their extracted wires
set listed [env_or ESTIMATE_NETS ""]
if {$listed ne ""} {
  set names [open $listed]
  set nets {}
  foreach name [split [string trim [read $names]] "\n"] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "estimate: no net $name in $start_db"
    }
    lappend nets $net
  }
  close $names
  report_nets $table layout $nets
  close $table
  puts "estimate: wrote $out_dir/estimate_$tag.tsv"
  exit
}

# Start layout
set tap [eco3_find_tap]
set spares [eco3_find_spares]
lassign $spares group tie_net cells
set start_nets [concat [dict values $tap] [list $tie_net]]
report_nets $table start [dict values $tap]

set start_pins {}
foreach net $start_nets {
  foreach iterm [$net getITerms] {
    dict set start_pins [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "O" : "I"}] \
        [iterm_xy $iterm]]
  }
}

# Rewire, and estimate the changed nets' wires from their pins
set changed [eco3_connect $tap $spares]
set names [open $out_dir/nets_$tag.txt w]
puts $names [join [lmap net $changed {$net getName}] "\n"]
close $names
set pins [open $out_dir/pins_$tag.tsv w]
puts $pins "# net\tinstance\tpin\tdirection\tx_um\ty_um\tstate"
foreach net $changed {
  set name [$net getName]
  set now {}
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set now $key 1
    set state [expr {[dict exists $start_pins $name $key] ? "kept" : "added"}]
    puts $pins [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {[$iterm isOutputSignal] ? "O" : "I"}] {*}[iterm_xy $iterm] $state] "\t"]
  }
  if {[dict exists $start_pins $name]} {
    dict for {key pin} [dict get $start_pins $name] {
      if {![dict exists $now $key]} {
        puts $pins [join [concat [list $name] [lrange $pin 0 2] [lindex $pin 3] removed] "\t"]
      }
    }
  }
}
close $pins

# M2's resistance and capacitance per um, the worst of the lower layers, and a V1 for each end
set estimate_spef $out_dir/estimate_$tag.spef
exec python3 [file join $flow_dir .. scripts eco3_estimate_spef.py] --start $start_spef --pins $out_dir/pins_$tag.tsv \
  --out $estimate_spef --resistance 46.2311 --capacitance 1.84542e-4 --via 17.2 --detour 1.5 --stub 2.0 \
  --report $out_dir/wires_$tag.tsv >@ stdout
read_spef $estimate_spef
report_nets $table estimate $changed
close $table
puts "estimate: wrote $out_dir/estimate_$tag.tsv"
