# Cluster floorplan

source [file join [file dirname [info script]] setup.tcl]

read_design_views
read_verilog $netlist
link_design $design
read_constraints

# Two rows of four engines between a west and an east strip
set engines [macro_insts $engine]
if {[llength $engines] != 8} {
  error "flow: [llength $engines] engines, expected 8"
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [to_um [$engine_master getWidth]]
set engine_height [to_um [$engine_master getHeight]]
set channel 12.0
set core_margin 1.08
set row_height 0.27

# Size the strips from the top's own cells at a row utilization of 50%, but no narrower
# than the bus wires that turn in them: the load buses of one row in the west strip, and
# the result buses of one row in the east strip, on a fifth of the M3, M5 and M7 tracks
set strip_utilization 0.50
set repair_growth 0.10
set track_share 0.20
lassign [netlist_area] macro_area cell_area
set scan_growth [scan_swap_growth]
set strip_cells [expr {($cell_area + $scan_growth) * (1 + $repair_growth)}]
set core_height [round_up [expr {2 * $engine_height + $channel}] $row_height]
set area_width [expr {$strip_cells / ($strip_utilization * $core_height) / 2}]
set tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set west_wires [expr {[engine_bus_nets {load_* cfg_*}] / 2}]
set east_wires [expr {[engine_bus_nets {result_* status_*}] / 2}]
set west_width [round_up [expr {max($area_width, $west_wires / ($track_share * $tracks_per_um))}] 0.432]
set east_width [round_up [expr {max($area_width, $east_wires / ($track_share * $tracks_per_um))}] 0.432]
set engine_span [expr {4 * $engine_width + 3 * $channel}]
set core_width [expr {$west_width + $engine_span + $east_width}]
puts [format "flow: engines %.3f x %.3f um, top cells %.1f um2, scan swap +%.1f um2, allowance %.1f um2" \
  $engine_width $engine_height $cell_area $scan_growth $strip_cells]
puts [format "flow: strips by area %.3f um, by wires %d west and %d east" $area_width $west_wires $east_wires]
puts [format "flow: west strip %.3f um, east strip %.3f um, core %.3f x %.3f um" \
  $west_width $east_width $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_platform_tracks

# Place engines 0 to 3 in the lower row (R0) and 4 to 7 in the upper row (MX),
# so that every engine's north edge faces the center channel
set core [[block] getCoreArea]
set engine_left [expr {[to_um [$core xMin]] + $west_width}]
set lower_y [to_um [$core yMin]]
set upper_y [expr {$lower_y + $engine_height + $channel}]
foreach inst $engines {
  set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  set column [expr {$index % 4}]
  set x [expr {$engine_left + $column * ($engine_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Snapping onto tracks may widen a channel: pull such an engine back by a track, west
# across a vertical channel and south across the center channel
proc channel_gaps {engines} {
  set gaps {}
  foreach inst $engines {
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    set box [$inst getBBox]
    foreach other $engines {
      set other_index [lindex [regexp -all -inline {[0-9]+} [$other getName]] end]
      set other_box [$other getBBox]
      if {$other_index == $index + 1 && $index % 4 != 3} {
        lappend gaps [list $other {-0.048 0} [to_um [expr {[$other_box xMin] - [$box xMax]}]]]
      }
      if {$other_index == $index + 4} {
        lappend gaps [list $other {0 -0.064} [to_um [expr {[$other_box yMin] - [$box yMax]}]]]
      }
    }
  }
  return $gaps
}
foreach gap [channel_gaps $engines] {
  lassign $gap inst step width
  if {$width > $channel + 1e-6} {
    lassign [$inst getLocation] ix iy
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
      -location [list [expr {[to_um $ix] + [lindex $step 0]}] [expr {[to_um $iy] + [lindex $step 1]}]]
    $inst setPlacementStatus FIRM
  }
}
foreach gap [channel_gaps $engines] {
  lassign $gap inst step width
  if {$width > $channel + 1e-6} {
    error "flow: channel before [$inst getName] is $width um"
  }
}
foreach inst $engines {
  lassign [$inst getLocation] ix iy
  puts [format "flow: %s at %s %.3f %.3f" [$inst getName] [$inst getOrient] [to_um $ix] [to_um $iy]]
}

# Leave the center channel without rows between the channel crossings, so that
# repeaters keep to the vertical channels and the buses to the bands. The crossings
# keep their rows for the clock trunk's buffers, and so does a stretch at the middle of
# each engine, where its clock, reset and scan pins need a repeater close by: their
# drivers inside the engine are too weak for the wire to the nearest crossing.
set halo 1.0
set pin_reach 15.0
set channel_bottom [expr {$lower_y + $engine_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$engine_left + $column * ($engine_width + $channel)}]
  set middle [expr {$x + $engine_width / 2}]
  cut_rows_out [expr {$x + $halo}] $channel_bottom [expr {$middle - $pin_reach}] $upper_y
  cut_rows_out [expr {$middle + $pin_reach}] $channel_bottom [expr {$x + $engine_width - $halo}] $upper_y
}

# Keep the vertical channels' rows to the engines' bands and the center crossings.
# Repair puts the buses' repeaters at the height of the engines' pins, which lie outside
# the bands, and the wires between them then find no horizontal layer over the engines
# but the core margin along the die's edge.
set band_height [expr {$engine_height / 3.0}]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]
set outside_bands [list \
  [list $core_bottom [expr {$lower_y + $band_height}]] \
  [list [expr {$lower_y + 2 * $band_height}] $channel_bottom] \
  [list $upper_y [expr {$upper_y + $band_height}]] \
  [list [expr {$upper_y + 2 * $band_height}] $core_top]]
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$engine_left + $column * ($engine_width + $channel)}]
  foreach span $outside_bands {
    lassign $span y1 y2
    cut_rows_out [expr {$x - $channel - $halo}] $y1 [expr {$x + $halo}] $y2
  }
}

# Cut rows around the engines and insert taps
tapcell -distance 25.0 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
foreach inst $engines {
  $inst setHalo [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
}

report_density
save_stage floorplan
