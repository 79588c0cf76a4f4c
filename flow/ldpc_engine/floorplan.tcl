# Engine floorplan

source [file join [file dirname [info script]] setup.tcl]

read_design_views
read_verilog $netlist
link_design $design
read_constraints

# Size the core from the macro column height and the area of the netlist
set target_utilization 0.62
set row_height 0.27
set core_margin 1.08
set memory_width 33.25
set memory_height 84.0
set memories_per_column 3

# Memories stacked flush break M4's wide-metal spacing (0.072 um) between their obstructions,
# so they stand two M4 tracks apart, which keeps their pins on the tracks. This adds one row.
set memory_gap 0.096

# Tree, hold and repair buffers grow the placed area by about 8%
set repair_growth 0.08
set tap_distance 25.0
set halo_x 3.0
set halo_y 2.0

lassign [netlist_area] macro_area cell_area
set scan_growth [scan_swap_growth]
set placed_cells [expr {($cell_area + $scan_growth) * (1 + $repair_growth)}]
set core_height [round_up [expr {$memories_per_column * $memory_height + ($memories_per_column - 1) * $memory_gap}] $row_height]
set rows [expr {round($core_height / $row_height)}]
set logic_width [expr {($macro_area + $placed_cells) / ($target_utilization * $core_height) - 2 * $memory_width}]
set tap_area [expr {$rows * (ceil($logic_width / $tap_distance) + 4) * 0.108 * $row_height}]
set core_area [expr {($macro_area + $placed_cells + $tap_area) / $target_utilization}]

# Width steps of 0.432 um keep both the sites and the M5 tracks on the core edge
set core_width [round_up [expr {$core_area / $core_height}] 0.432]
set core_width [env_or ENGINE_CORE_WIDTH $core_width]
puts [format "flow: macros %.1f um2, cells %.1f um2, scan swap +%.1f um2, placed allowance %.1f um2, taps %.1f um2" \
  $macro_area $cell_area $scan_growth $placed_cells $tap_area]
puts [format "flow: core %.3f x %.3f um for %.0f%% utilization" $core_width $core_height [expr {100 * $target_utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_platform_tracks

# Place set 0 on the west edge (mirrored, pins east) and set 1 on the east edge
set core [[block] getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_bottom [to_um [$core yMin]]
foreach inst [macro_insts $memory] {
  lassign [memory_slot [$inst getName]] set bank
  set y [expr {$core_bottom + $bank * ($memory_height + $memory_gap)}]
  if {$set == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $memory_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  puts "flow: [$inst getName] set $set bank $bank at [$inst getOrient] [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]]"
}

# Keep M6 out of the middle third of the height for the top's buses
set die [[block] getDieArea]
set band_bottom [expr {[to_um [$die yMin]] + [to_um [$die dy]] / 3.0}]
set band_top [expr {[to_um [$die yMin]] + 2.0 * [to_um [$die dy]] / 3.0}]
odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $band_layer] \
  [$die xMin] [to_dbu $band_bottom] [$die xMax] [to_dbu $band_top]
puts [format "flow: %s band %.3f to %.3f um kept free" $band_layer $band_bottom $band_top]

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [macro_insts $memory] {
  $inst setHalo [to_dbu $halo_x] [to_dbu $halo_y] [to_dbu $halo_x] [to_dbu $halo_y]
}

report_density
save_stage floorplan
