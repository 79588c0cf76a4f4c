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
