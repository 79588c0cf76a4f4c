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
# buses: M6 is blocked over every engine while the grid is built, as is M7 over their
# edge pins.
set engine_covers {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [macro_insts $engine] {
  set box [$inst getBBox]
  lappend engine_covers [odb::dbObstruction_create [block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep M7 straps off the engines' edge pins, where a strap leaves the router no way from
# the pin to M7 beside the engine's obstructions
set m7 [[ord::get_db_tech] findLayer M7]
set core [[block] getCoreArea]
set pin_clearance [to_dbu 1.0]
foreach inst [macro_insts $engine] {
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box xMax]] {
    lappend engine_covers [odb::dbObstruction_create [block] $m7 [expr {$edge - $pin_clearance}] [$core yMin] \
      [expr {$edge + $pin_clearance}] [$core yMax]]
  }
}

# Repeat the M7 straps on the engines' pitch, so that every engine meets them at the same
# places, with one VDD and VSS pair either side of the middle of its supply pins. The drop
# analysis draws each engine's current at the middle of each pin shape (run R6).
set engine_columns [lsort -integer -unique [lmap inst [macro_insts $engine] {[$inst getBBox] xMin}]]
set engine_pitch [to_um [expr {[lindex $engine_columns 1] - [lindex $engine_columns 0]}]]
set engine_width [to_um [[[lindex [macro_insts $engine] 0] getBBox] dx]]
set m7_width 0.544
set m7_spacing 0.352
set m7_pitch [expr {$engine_pitch / round($engine_pitch / 10.8)}]
set stripe_middle [expr {[to_um [lindex $engine_columns 0]] + $engine_width / 2.0}]
set first_strap [expr {$stripe_middle - ($m7_spacing + $m7_width) / 2.0}]
set m7_offset [expr {fmod($first_strap - [to_um [[[block] getCoreArea] xMin]], $m7_pitch)}]
puts [format "flow: M7 straps every %.3f um from %.3f um, a pair about each engine's middle" $m7_pitch $m7_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# Cover two thirds of M8 and M9 with straps of their widest width, since the bumps feed
# the engines' current through these thin layers
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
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

# Feed the grid at flip-chip bumps on a 40 um pitch, with VDD and VSS alternating in a
# checkerboard. Each bump's 16 um pad feeds the M9 straps of its net that it covers, at both
# ends and the middle of the pad. The engines draw about 1.6 W/mm2, and at a 60 um pitch the
# top's own cells already saw 1.2% of drop, most of the top's 2% share.
set bump_pitch 40.0
set pad_size 16.0

proc strap_centers {net_name layer_name} {
  set centers {}
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend centers [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centers]
}

set die [[block] getDieArea]
set columns [expr {int(floor(([to_um [$die dx]] - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(([to_um [$die dy]] - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {[to_um [$die xCenter]] - ($columns - 1) * $bump_pitch / 2.0}]
set first_y [expr {[to_um [$die yCenter]] - ($rows - 1) * $bump_pitch / 2.0}]
set straps [dict create VDD [strap_centers VDD M9] VSS [strap_centers VSS M9]]
set feeds [open [file join [stage_dir power] bump_feeds.txt] w]
set pads [dict create VDD [open [file join [stage_dir power] VDD.vsrc] w] VSS [open [file join [stage_dir power] VSS.vsrc] w]]
set volts [dict create VDD 0.63 VSS 0.0]
set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set covered 0
    foreach center [dict get $straps $net] {
      if {abs($center - $x) > $pad_size / 2 - 1.0} {
        continue
      }
      foreach offset [list [expr {-$pad_size / 2}] 0.0 [expr {$pad_size / 2}]] {
        puts $feeds [format "%s M9 %.3f %.3f" $net $center [expr {$y + $offset}]]
      }
      incr covered
    }
    if {$covered == 0} {
      error "flow: no $net strap on M9 under the bump at $x $y"
    }
    puts [dict get $pads $net] [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad_size [dict get $volts $net]]
    incr bumps
  }
}
close $feeds
dict for {net channel} $pads {
  close $channel
}
puts [format "flow: %d bumps on a %.0f um pitch, each fed over a %.0f um pad" $bumps $bump_pitch $pad_size]

# Place pins on the planned edges
set die [[block] getDieArea]
set die_left [to_um [$die xMin]]
set die_right [to_um [$die xMax]]
set die_bottom [to_um [$die yMin]]
set die_top [to_um [$die yMax]]
set center [to_um [$die yCenter]]
set engine_height [to_um [[[lindex [macro_insts $engine] 0] getMaster] getHeight]]

# Scan ports at the end of the center channel nearer their chain: engines in the
# two west columns to the west, the others to the east, and the APB chain to the south
# beside the APB pins. The core chain runs down the west strip and up the east one, so
# its input is to the west and its output to the east.
set west_scan {}
set east_scan {}
set south_scan {}
foreach name [concat [port_names scan_in*] [port_names scan_out*]] {
  set chain [lindex [regexp -all -inline {[0-9]+} $name] end]
  if {$chain == 33} {
    lappend south_scan $name
  } elseif {($chain < 32 && ($chain / 4) % 4 < 2) || $name eq "scan_in\[32\]"} {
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
