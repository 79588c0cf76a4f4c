# Cluster placement

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage power
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Estimate signal wires on M6 and M7, where the buses cross the engines
set_wire_rc -signal -layers {M6 M7}

# Swap flops for scan flops before they are placed
swap_scan_flops scan_en
fence_strips

# Hold the west strip to a third full in global placement. The dispatcher's logic otherwise
# packs to two thirds along the lower band's edge, and the strip's width then has too few
# vertical tracks for it. The blockage goes once the cells stand, since the strip's taps
# lie under it.
set left [tcl::mathfunc::min {*}[lmap inst [macro_insts $engine] {[$inst getBBox] xMin}]]
set core [[block] getCoreArea]
set west_limit [create_blockage -max_density 33 \
  -region [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um $left] [to_um [$core yMax]]]]

global_placement -timing_driven -routability_driven -skip_io \
  -density [env_or PLACE_DENSITY 0.60]
run_hook global_placement
release_fences
odb::dbBlockage_destroy $west_limit

# Stitch the top's own flops: chain 32 on core_clk, chain 33 on apb_clk
set domains [dict create core_clk {} apb_clk {}]
foreach inst [scan_flops] {
  set clock [clock_source $inst]
  if {![dict exists $domains $clock]} {
    error "flow: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}
stitch_chain {scan_in[32]} {scan_out[32]} [end_off_synchronizer [strip_chain_order [dict get $domains core_clk]]]
stitch_chain {scan_in[33]} {scan_out[33]} [end_off_synchronizer [chain_order [dict get $domains apb_clk]]]

# Repeat the buses in the channels at the height of their bands
insert_bus_repeaters
detailed_placement

# Estimate the buses straight along the bands, as the engines' pins and the
# fenced registers line them up
run_hook bus_estimates
estimate_parasitics -placement
repair_design
run_hook repair_design
detailed_placement

# Close setup on the placed cells, keeping the synthesized logic for equivalence
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
run_hook repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose

set place_dir [stage_dir place]
save_stage place
write_def $place_dir/$design.def

# Placed timing at the slow corner
estimate_parasitics -placement
report_placed_timing $place_dir
report_density

file delete -force $place_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $place_dir/congestion.rpt
report_routing_estimate $place_dir/congestion.rpt
