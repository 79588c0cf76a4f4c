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
