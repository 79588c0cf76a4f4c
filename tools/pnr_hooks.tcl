# Router hooks called by the flow scripts

# Bring the platform's tracks into step with the rows
proc hook_tracks {} {
  align_tracks
}

# Price wires at gcell centers, so that repairs buffer the top's buses along their
# straight paths through the engines' bands rather than around them
proc hook_bus_estimates {} {
  set_global_route_estimate centers
}

# Work harder in placement and repair than the default
proc hook_constraints {} {
  set_effort high
}

# Build the engine's tree to its slew and skew targets
proc hook_build_clock_tree {} {
  clock_tree_synthesis -root_buf $::clock_root -buf_list $::clock_buffers \
    -max_slew $::clock_slew -max_skew $::clock_skew
}

# Keep the engine's tree once the memories hang on it, so that repairs may still trade its
# skew within the limit, and even it out with them as sinks
proc hook_even_clock_tree {} {
  clock_tree_synthesis -keep_tree -max_skew $::clock_skew
  repair_clock_tree -max_skew $::clock_skew -max_slew $::clock_slew
}

# Stop on opens, dead ends or rings in the routed wires
proc hook_check_routes {} {
  set faults [check_wiring]
  if {$faults > 0} {
    error "hooks: check_wiring found $faults faults"
  }
}

# Let the top's repairs spend area on the buses that cross the die, since its own cells
# fill an eighth of the strips' rows
proc hook_top_constraints {} {
  set_opt_config -area_per_period 20
}

# Build the top's trees to the slew and skew targets, balanced to the engines' insertion
# delay from their views, and buffer the long wire from the clock port
proc hook_top_build_clock_tree {} {
  clock_tree_synthesis -root_buf $::clock_root -buf_list $::clock_buffers \
    -max_slew $::clock_slew -max_skew $::clock_skew
}

# Repair the top's timing on extracted wires, routing each round again. Fillers go back
# without decaps, which could break spacing to the routed wires. The router then mends
# the markers left, and its checker rewrites the violation report on the final wires.
proc hook_top_routed_timing {} {
  remove_fillers
  repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -setup_margin $::setup_margin -hold_margin $::hold_margin -more_rounds
  filler_placement $::plain_fillers
  global_connect
  finish_route
  file delete $::route_dir/drc.rpt
  detailed_route -check_only -output_drc $::route_dir/drc.rpt
}
