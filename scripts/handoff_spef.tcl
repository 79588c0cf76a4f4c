# Hand-off parasitics of a routed level

set root [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "ldpc_engine"}]
if {$level ni {ldpc_engine hosur_ldpc}} {
  error "handoff_spef: unknown level $level"
}
source $root/flow/$level/setup.tcl
set corner [env_or CORNER slow]
set output [env_or HANDOFF_SPEF ""]
if {$output eq ""} {
  error "handoff_spef: HANDOFF_SPEF names no file"
}

# ASAP7's extraction rules hold a single model, which the route stage uses for every corner
set extraction_models {slow 0 typ 0 fast 0}
if {![dict exists $extraction_models $corner]} {
  error "handoff_spef: unknown corner $corner"
}
load_stage route
puts "handoff_spef: $level at the $corner corner, extraction model [dict get $extraction_models $corner]"

# Extract with the route stage's rules and write
define_process_corner -ext_model_index [dict get $extraction_models $corner] $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $output]
write_spef $output
puts "handoff_spef: wrote $output"
