# Extraction with via resistance

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/util.tcl
source $flow_dir/common/platform.tcl
set_thread_count [env_or THREADS 4]

# Read the routed DEF, since the router writes a newer database than OpenROAD reads
set def [env_or EXTRACT_DEF ""]
set spef [env_or EXTRACT_SPEF ""]
if {$def eq "" || $spef eq ""} {
  error "extract: set EXTRACT_DEF, EXTRACT_SPEF and EXTRACT_LEFS"
}
foreach lef [env_or EXTRACT_LEFS ""] {
  read_lef $lef
}
read_def $def
puts "extract: loaded $def"

# Give every cut layer the wire model's resistance per via. The technology LEF has none,
# and the router's own extraction leaves the cuts out even when the database has them
# (run R7), so this step runs in OpenROAD. The model gives kilohms, the database ohms.
set model [open $platform_dir/setRC.tcl]
set text [read $model]
close $model
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
if {[llength $cuts] == 0} {
  error "extract: the platform's wire model gives no via resistance"
}
foreach {- layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  puts [format "extract: %s %.1f ohm a via" $layer [expr {$kilohms * 1000.0}]]
}

# Extract with the platform's rules, whose one model serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "extract: wrote $spef"
