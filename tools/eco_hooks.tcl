# Router hooks of the ECO layouts, beside the flow's own

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Repair the paths that an ECO touched on extracted wires, routing each round again. Start
# cells and nets are dont_touch, and late nets are not moved to other layers, so that the
# router reroutes only the ECO's nets. Fillers go back, and the router mends its markers.
proc hook_eco_routed_timing {} {
  remove_fillers
  repair_routed_timing -extract_args [list -ext_model_file $::rc_rules] \
    -setup_margin $::setup_margin -hold_margin $::hold_margin -skip_layers
  filler_placement $::plain_fillers
  global_connect
  finish_route
  file delete $::route_dir/drc.rpt
  detailed_route -check_only -output_drc $::route_dir/drc.rpt
}
