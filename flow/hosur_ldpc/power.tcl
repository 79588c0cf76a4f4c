# Cluster power grid and pins

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage floorplan
read_constraints

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the strips' and channels' rails through M5 and M6 stripes, and carry power on
# M7 to M9. The top's M6 stays off the engines, so that their bands remain free for
# buses: M6 is blocked over every engine while the grid is built.
set engine_covers {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [macro_insts $engine] {
  set box [$inst getBBox]
  lappend engine_covers [odb::dbObstruction_create [block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts as the rule deck wants, which pdngen's defaults do not
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the engines' M6 stripes
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach cover $engine_covers {
  odb::dbObstruction_destroy $cover
}

# Place pins on the planned edges
set die [[block] getDieArea]
set die_left [to_um [$die xMin]]
set die_right [to_um [$die xMax]]
set die_bottom [to_um [$die yMin]]
set die_top [to_um [$die yMax]]
set center [to_um [$die yCenter]]
set engine_height [to_um [[[lindex [macro_insts $engine] 0] getMaster] getHeight]]

# Scan ports at the end of the center channel nearer their chain: engines in the
# two west columns to the west, the others and the core chain to the east, the APB
# chain to the south beside the APB pins
set west_scan {}
set east_scan {}
set south_scan {}
foreach name [concat [port_names scan_in*] [port_names scan_out*]] {
  set chain [lindex [regexp -all -inline {[0-9]+} $name] end]
  if {$chain == 33} {
    lappend south_scan $name
  } elseif {$chain < 32 && ($chain / 4) % 4 < 2} {
    lappend west_scan $name
  } else {
    lappend east_scan $name
  }
}

# Core clock at the middle of the west end of the center channel, with its reset
set half [expr {[llength $west_scan] / 2}]
set west_center [concat [lrange $west_scan 0 [expr {$half - 1}]] [port_names core_rst_n] [port_names core_clk] \
  [port_names scan_en] [lrange $west_scan $half end]]
spread_pins $west_center west M4 [expr {$center - 5.5}] [expr {$center + 5.5}]
spread_pins $east_scan east M4 [expr {$center - 5.5}] [expr {$center + 5.5}]

# Streams on the west and east edges, either side of the center channel and within
# the engines' bands, where the strips' buses leave for the engines
proc spread_around_center {names edge} {
  set half [expr {([llength $names] + 1) / 2}]
  set reach [expr {$::center - $::die_bottom - $::engine_height / 3}]
  spread_pins [lrange $names 0 [expr {$half - 1}]] $edge M4 [expr {$::center - $reach}] [expr {$::center - 7.0}]
  spread_pins [lrange $names $half end] $edge M4 [expr {$::center + 7.0}] [expr {$::center + $reach}]
}
spread_around_center [port_names s_axis_*] west
spread_around_center [port_names m_axis_*] east

# APB at the south end of the east strip
set apb [concat [port_names apb_clk] [port_names apb_rst_n] [port_names apb_p*] $south_scan]
spread_pins $apb south M5 [expr {$die_right - 60.0}] [expr {$die_right - 2.0}] [supply_intervals M5 x]

set placed [llength [concat $west_center $east_scan [port_names s_axis_*] [port_names m_axis_*] $apb]]
set ports [llength [[block] getBTerms]]
if {$placed + 2 != $ports} {
  error "flow: $placed of [expr {$ports - 2}] signal ports have a planned edge"
}

save_stage power
