# Read a hand-off SDC back against the routed netlist

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/util.tcl
source $root/flow/common/platform.tcl

set level [env_or HANDOFF_LEVEL ldpc_engine]
set corner [env_or CORNER slow]
set processes {slow SS typ TT fast FF}
if {![dict exists $processes $corner]} {
  error "handoff_read_sdc: unknown corner $corner"
}
foreach name {HANDOFF_NETLIST HANDOFF_SDC} {
  if {![file readable [env_or $name ""]]} {
    error "handoff_read_sdc: $name '[env_or $name ""]' is missing"
  }
}

# Read one corner's cells, the level's macros and the netlist
define_corners $corner
foreach lib [cell_libraries [dict get $processes $corner]] {
  read_liberty $lib
}
foreach lib [env_or HANDOFF_MACRO_LIBS ""] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Read the constraints between markers, so that every message they raise can be counted
puts "handoff_read_sdc: reading $::env(HANDOFF_SDC)"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "handoff_read_sdc: error $message"
  exit 1
}
puts "handoff_read_sdc: read"
puts "handoff_read_sdc: [llength [all_clocks]] clocks"
