# Flat timing of the cluster

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/util.tcl
source $root/flow/common/platform.tcl
set_thread_count [env_or THREADS 4]

# The engine alone (FLAT_LEVEL=ldpc_engine) gives the figures that each copy is compared with
set level [env_or FLAT_LEVEL hosur_ldpc]
set corner [env_or FLAT_CORNER slow]
set mode [env_or FLAT_MODE func]
set report_dir [env_or FLAT_REPORT_DIR .]
set unannotated_limit [env_or FLAT_UNANNOTATED_LIMIT 10]
set engine ldpc_engine
set memory fakeram7_256x256
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  error "flat_timing: unknown corner $corner"
}
set ::env(SIGNOFF_MODE) $mode
file mkdir $report_dir
puts "flat_timing: $level at the $corner corner in $mode mode"

# Check every input before the long reads
set inputs [list engine_netlist [env_or FLAT_ENGINE_NETLIST ""] engine_spef [env_or FLAT_ENGINE_SPEF ""] \
  engine_sdc $root/constraints/$engine.sdc memory_lib $lib_dir/$memory.lib]
if {$level ne $engine} {
  lappend inputs top_netlist [env_or FLAT_TOP_NETLIST ""] top_spef [env_or FLAT_TOP_SPEF ""] \
    top_sdc $root/constraints/$level.sdc
}
set missing 0
dict for {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    puts "flat_timing: FAIL, $name '$path' is missing"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# Read one corner's cells and memories
define_corners $corner
foreach lib [cell_libraries [dict get $processes $corner]] {
  read_liberty $lib
}
read_liberty [dict get $inputs memory_lib]

# Link the engine netlist under every copy in the top
read_verilog [dict get $inputs engine_netlist]
if {$level eq $engine} {
  link_design $engine
} else {
  read_verilog [dict get $inputs top_netlist]
  link_design -hier $level
}
set engine_copies {}
if {$level ne $engine} {
  set engine_copies [lsort -dictionary [lmap copy [get_cells -filter "ref_name == $engine" *] {get_full_name $copy}]]
  if {[llength $engine_copies] != 8} {
    puts "flat_timing: FAIL, [llength $engine_copies] copies of $engine in $level, expected 8"
    exit 1
  }
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances linked"

# Annotate the top's wires and every copy's wires
set start [clock seconds]
if {$level eq $engine} {
  read_spef [dict get $inputs engine_spef]
} else {
  read_spef [dict get $inputs top_spef]
  foreach copy $engine_copies {
    read_spef -path $copy [dict get $inputs engine_spef]
  }
}
puts "flat_timing: parasitics read in [expr {[clock seconds] - $start}] s"

# Count the port budgets from the registers that the top's own timing takes as its mean
# clock arrival, with the engines as macros (FLAT_PORT_REFERENCE, a file of clock and pin
# lines). Over every register of the flat netlist, the engines' among them, the constraints'
# helper would choose another register and move every port budget by about a picosecond.
set reference_file [env_or FLAT_PORT_REFERENCE ""]
if {$level ne $engine && $reference_file ne ""} {
  set references {}
  set file [open $reference_file]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set references {*}$line
    } elseif {[string trim $line] ne ""} {
      puts "flat_timing: FAIL, unreadable line in $reference_file: $line"
      exit 1
    }
  }
  close $file
  set file [open [dict get $inputs top_sdc]]
  set text [read $file]
  close $file
  if {[dict size $references] == 0 || ![regexp -line -indices {^source .*/sdc\.tcl\s*$} $text where]} {
    puts "flat_timing: FAIL, no reference register in $reference_file or no clock arrival helper in the constraints"
    exit 1
  }
  set copy $report_dir/[file tail [dict get $inputs top_sdc]]
  set file [open $copy w]
  puts $file [string range $text 0 [lindex $where 1]]
  puts $file "proc at_mean_arrival {clock} {"
  puts $file "  set references [list $references]"
  puts $file "  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$references \$clock\]\]\]"
  puts $file "}"
  puts -nonewline $file [string range $text [expr {[lindex $where 1] + 1}] end]
  close $file
  dict set inputs top_sdc $copy
  dict for {clock pin} $references {
    puts "flat_timing: port budgets of $clock count from $pin"
  }
}

# Time the built tree, with the port budgets from its mean arrival
set ::clock_tree_built 1
set start [clock seconds]
read_sdc [dict get $inputs [expr {$level eq $engine ? "engine_sdc" : "top_sdc"}]]
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read in [expr {[clock seconds] - $start}] s"

# Derate the memories as the engine does, since the top's constraints never see them
if {$level ne $engine} {
  set file [open [dict get $inputs engine_sdc]]
  foreach line [split [read $file] "\n"] {
    if {[string match "set_timing_derate*$memory*" $line]} {
      eval $line
    }
  }
  close $file
}

# Count drivers that the parasitics leave out. An unannotated driver without a net or of a
# net without a load (the memories' unused record bits, the spare flops' open outputs) or
# of a net held constant (the scan enable tree under case analysis) is only counted apart,
# since no timed path passes it.
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set file [open $report_dir/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
  puts "flat_timing: FAIL, no annotation counts in $report_dir/annotation.rpt"
  exit 1
}
set loaded 0
set partly 0
set dangling 0
set constant 0
set section none
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$pin ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
    incr dangling
  } elseif {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } else {
    if {$section eq "partial"} {
      incr partly
    } else {
      incr loaded
    }
    if {$loaded + $partly <= 10} {
      puts "flat_timing: driver without full parasitics $name"
    }
  }
}
puts "figure unannotated_drivers $loaded"
puts "figure unannotated_unloaded_drivers $dangling"
puts "figure unannotated_constant_drivers $constant"
puts "figure partly_annotated_drivers $partly"

# Count endpoints that no constraint reaches. Inputs without a load, and endpoints timed
# on one side only (a false path for hold behind a maximum delay), are listed but pass.
check_setup -unconstrained_endpoints -verbose > $report_dir/unconstrained.rpt
set file [open $report_dir/unconstrained.rpt]
set text [read $file]
close $file
set unconstrained 0
set one_sided 0
set unused_inputs 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    incr unused_inputs
    continue
  }
  set pin [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
  if {$pin ne "" && ([llength [find_timing_paths -to $pin -path_delay max]] > 0 ||
                     [llength [find_timing_paths -to $pin -path_delay min]] > 0)} {
    incr one_sided
    continue
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    puts "flat_timing: unconstrained endpoint $name"
  }
}
puts "figure unconstrained_endpoints $unconstrained"
puts "figure one_sided_endpoints $one_sided"
puts "figure unused_inputs $unused_inputs"

# Time setup and hold of the whole design
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set figures [dict create \
  setup_worst_slack_ps [ps [sta::worst_slack_cmd max]] setup_tns_ps [ps [sta::total_negative_slack_cmd max]] \
  hold_worst_slack_ps [ps [sta::worst_slack_cmd min]] hold_tns_ps [ps [sta::total_negative_slack_cmd min]]]
foreach side {max min} {
  set name [dict get {max setup min hold} $side]
  report_checks -path_delay $side -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $report_dir/${name}_paths.rpt
  report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/${name}_ends.rpt
}

# Describe the worst path of a search in one line
proc path_line {ends} {
  if {[llength $ends] == 0} {
    return "none"
  }
  set end [lindex $ends 0]
  return [format "%.1f ps, %s to %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

proc path_slack {ends} {
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Find the worst paths that start and end in one partition
proc internal_figures {prefix label} {
  set cells [concat [all_registers -cells] [get_cells -quiet -hierarchical -filter "ref_name == $::memory" *]]
  if {$prefix ne ""} {
    set cells [lmap cell $cells {expr {[string match $prefix/* [get_full_name $cell]] ? $cell : [continue]}}]
  }
  foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    set ends [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1]
    dict set ::figures ${label}_${name}_worst_slack_ps [path_slack $ends]
    puts "flat_timing: worst $name path inside $label: [path_line $ends]"
  }
}

if {$level eq $engine} {
  internal_figures "" internal
} else {
  foreach copy $engine_copies {
    internal_figures $copy $copy
  }

  # Find the worst paths through the engines' pins, in either direction
  set boundary [get_pins [lmap copy $engine_copies {string cat $copy /*}]]
  foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
    dict set figures boundary_${name}_worst_slack_ps [path_slack $ends]
    puts "flat_timing: worst $name path across an engine boundary: [path_line $ends]"
    report_checks -through $boundary -path_delay $side -group_path_count 5 -fields {fanout capacitance slew} \
      -format full_clock_expanded > $report_dir/boundary_${name}_paths.rpt
  }
}

# Print the figures and judge the run
dict for {name value} $figures {
  puts "figure $name $value"
}

set failures {}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {$loaded + $partly > $unannotated_limit} {
  lappend failures "[expr {$loaded + $partly}] drivers without full parasitics, over $unannotated_limit"
}
set limits [dict create setup_worst_slack_ps [env_or FLAT_SETUP_LIMIT_PS 0] hold_worst_slack_ps [env_or FLAT_HOLD_LIMIT_PS 0]]
if {[env_or FLAT_SETUP_LIMIT_PS ""] ne "" || [env_or FLAT_HOLD_LIMIT_PS ""] ne ""} {
  puts "flat_timing: worst slack limits [dict get $limits setup_worst_slack_ps] ps setup, [dict get $limits hold_worst_slack_ps] ps hold"
}
dict for {name limit} $limits {
  if {[dict get $figures $name] < $limit} {
    lappend failures "$name [dict get $figures $name], below $limit"
  }
}
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL, [join $failures {; }]"
  exit 1
}
puts "flat_timing: PASS"
