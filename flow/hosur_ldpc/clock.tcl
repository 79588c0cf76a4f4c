# Cluster clock tree

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage place
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Price signal wires on M6 and M7, where the buses cross the engines, and clock wires as
# M6, which the trunk takes along the center channel
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M6

# Tree targets: the sign-off clock slew at the slow corner and the port skew limit
set clock_slew 45
set clock_skew 25
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Engine insertion delay from the slow view, the mean of its shortest and longest tree path
proc view_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}] $text -> value]} {
      error "flow: no $kind in $lib_file"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
set engine_insertion [view_insertion [dict get $engine_libs slow]]
puts [format "flow: engine insertion delay %.1f ps from its slow view" $engine_insertion]

# Build both trees. The tree builder reads the engines' insertion delay from their views
# and balances the strips' flops to the engines' registers, so the core clock reaches the
# engines' pins that much ahead of the strips.
if {![run_hook top_build_clock_tree]} {
  clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers
}
set_propagated_clock [all_clocks]
detailed_placement

# Put a buffer on each input that meets logic or an engine pin directly, and on the raw
# resets, which meet only their synchronizers' first flops and get no buffer from repair.
# Keep these buffers from later repairs, which take out a buffer that no path needs.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
      [$bterm getName] in {core_clk apb_clk}} {
    continue
  }
  set bare [string match *rst_n [$bterm getName]]
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "flow: buffer put on [$bterm getName]"
  }
}
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M6

# Repair setup, then hold, on the propagated clocks
set hold_margin 5
run_hook bus_estimates
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set clock_dir [stage_dir clock]
save_stage clock
write_def $clock_dir/$design.def
estimate_parasitics -placement
report_stage_timing $clock_dir
report_density
