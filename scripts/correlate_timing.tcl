# Engine slack at listed endpoints

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/util.tcl
source $root/flow/common/platform.tcl

# Run in the router or in plain OpenSTA, which takes its threads on the command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count [env_or THREADS 4]
}

set corner [env_or CORRELATE_CORNER SS]
set mode [env_or CORRELATE_MODE func]
set design ldpc_engine
set memory fakeram7_256x256
if {$corner ni {SS TT FF}} {
  error "correlate: unknown corner $corner"
}

# Check every input before the long reads
set inputs [dict create netlist [env_or CORRELATE_NETLIST ""] spef [env_or CORRELATE_SPEF ""] \
  sdc [env_or CORRELATE_SDC $root/constraints/$design.sdc] endpoints [env_or CORRELATE_ENDPOINTS ""] \
  memory_lib $lib_dir/$memory.lib]
set missing 0
dict for {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    puts "correlate: FAIL, $name '$path' is missing"
    incr missing
  }
}
set out [env_or CORRELATE_OUT ""]
if {$out eq ""} {
  puts "correlate: FAIL, no CORRELATE_OUT"
  incr missing
}
if {$missing} {
  exit 1
}

# Read one corner's cells, the netlist and its wires
define_corners $corner
foreach lib [cell_libraries $corner] {
  read_liberty $lib
}
read_liberty [dict get $inputs memory_lib]
read_verilog [dict get $inputs netlist]
link_design $design
read_spef [dict get $inputs spef]
puts "correlate: $design at $corner in $mode mode on [dict get $inputs spef]"

# Time the built tree, with the port budgets from its mean arrival
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
lassign [at_mean_arrival core_clk] - - - reference
puts "correlate: reference pin [expr {$reference eq "" ? "none" : [get_full_name $reference]}]"

puts [format "figure setup_worst_slack_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure hold_worst_slack_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name == $memory" *] -filter "direction == input"]
foreach side {max min} {
  set paths [find_timing_paths -to $memory_pins -path_delay $side -group_path_count 1]
  puts [format "figure memory_%s_worst_slack_ps %.2f" [dict get {max setup min hold} $side] \
    [get_property [lindex $paths 0] slack]]
}

# Write the slack and start of each listed endpoint: a pin, else a port
set source [open [dict get $inputs endpoints]]
set target [open $out w]
set found 0
set lost 0
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] side name
  if {$side ni {max min}} {
    continue
  }
  set object [sta::find_pin $name]
  if {$object eq "" || $object eq "NULL"} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    puts $target "$side\t$name\tmissing\t"
    incr lost
    continue
  }
  set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $target "$side\t$name\tunconstrained\t"
    incr lost
    continue
  }
  set path [lindex $paths 0]
  puts $target [format "%s\t%s\t%.4f\t%s" $side $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  incr found
}
close $source
close $target
puts "correlate: $found endpoints timed, $lost not found, in $out"
