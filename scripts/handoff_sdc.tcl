# Stand-alone constraints of a routed level

set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "ldpc_engine"}]
if {$level ni {ldpc_engine hosur_ldpc}} {
  error "handoff_sdc: unknown level $level"
}
source $root/flow/$level/setup.tcl
set mode [env_or HANDOFF_MODE func]
set output [env_or HANDOFF_SDC ""]
if {$output eq ""} {
  error "handoff_sdc: HANDOFF_SDC names no file"
}
puts "handoff_sdc: $level in $mode mode"

# Load every corner of the views, so that each reference pin suits all three
set corners {slow SS typ TT fast FF}
if {$level eq "hosur_ldpc"} {
  set engine_libs [dict create]
  foreach corner [dict keys $corners] {
    dict set engine_libs $corner $engine_views/${engine}_$corner.lib
  }
}
read_design_views
load_stage route

# Read the routed wires ahead of the constraints, so that the budgets' reference pins are
# chosen on the extracted tree
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner [file join $build_dir route $design.spef]
}
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir [file dirname $output]
write_sdc $output.written

# Drop the library from the driving cells, which write_sdc takes from the first corner
# loaded, so that the file reads at every corner
set source [open $output.written]
set text [read $source]
close $source
file delete $output.written
set target [open $output w]
puts $target "# $design constraints in $mode mode, written from the routed database by scripts/handoff_sdc.tcl"
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line "" line
  }
  puts $target $line
}
close $target
puts "handoff_sdc: wrote $output"
