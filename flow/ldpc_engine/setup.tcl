# Engine setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/util.tcl
source $flow_dir/common/platform.tcl

set design ldpc_engine
set build_dir [file join [env_or BUILD_DIR build] $design]
set netlist [env_or NETLIST $build_dir/synth/$design.v]
set sdc_file [env_or SDC_FILE constraints/$design.sdc]
set_thread_count [env_or THREADS 4]

set corners {slow SS fast FF}
set view_corners {slow SS fast FF typ TT}
set memory fakeram7_256x256
set memory_lefs [list $platform_dir/lef/$memory.lef]
set memory_libs [dict create slow $lib_dir/$memory.lib fast $lib_dir/$memory.lib typ $lib_dir/$memory.lib]

# Engine routes M1 to M6, and the top keeps the middle third of M6
set min_layer M2
set max_layer M6
set band_layer M6

proc read_design_views {} {
  read_views $::corners $::memory_lefs $::memory_libs
}

proc read_constraints {} {
  if {![file exists $::sdc_file]} {
    error "flow: constraints $::sdc_file are missing"
  }
  read_sdc $::sdc_file
  read_parasitic_model
  set_flow_dont_use
  run_hook constraints
}

# Extra hold asked at the memories' pins, on top of the constraints' uncertainty
set hold_uncertainty 8
set memory_hold_margin 15
set hold_margin 5

# Time the ports from the built tree, and price clock wires as M5, where the trunks run
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::memory_hold_margin}] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::memory"] -filter "name == clk"]
}

source $flow_dir/common/scan.tcl

# Set and bank of a record memory from the last two indices of its name
proc memory_slot {name} {
  set indices [regexp -all -inline {[0-9]+} $name]
  if {[llength $indices] < 2} {
    error "flow: no set and bank index in $name"
  }
  return [lrange $indices end-1 end]
}
