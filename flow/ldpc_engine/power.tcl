# Engine power grid and pins

source [file join [file dirname [info script]] setup.tcl]

read_design_views
load_stage floorplan
read_constraints

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the band without M6, which the grid must bridge on M5
set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_bottom [to_um [$core yMin]]
set band_start [expr {[to_um [$die yMin]] + [to_um [$die dy]] / 3.0}]
set band_end [expr {[to_um [$die yMin]] + 2.0 * [to_um [$die dy]] / 3.0}]

# The band (84.9 um) is fed from its two edges only, so its middle drops by J * Rs * H^2 / 8.
# About 27 mA a rail enters the band's logic, densest beside the memory columns, where 0.12 um
# stripes at 5.4 um (Rs 20.8 ohm/sq on M5) lost 87 mV. Under 1% that needs Rs near 1.1 ohm/sq:
# 0.984 um at 2.4 um up to x = 84 um and at 2.55 um from x = 109 um, and 0.6 um at 2.7 um
# (2.1 ohm/sq) between, where the load is about half.
set west_pitch 2.4
set west_stripes 35
set middle_pitch 2.7
set middle_stripes 9
set middle_offset [expr {0.3 + $west_stripes * $west_pitch}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.984 -spacing 0.072 -pitch $west_pitch -offset 0.3 \
  -number_of_straps $west_stripes
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.072 -pitch $middle_pitch -offset $middle_offset \
  -number_of_straps $middle_stripes
add_pdn_stripe -grid core -layer M5 -width 0.984 -spacing 0.072 -pitch 2.55 \
  -offset [expr {$middle_offset + $middle_stripes * $middle_pitch}]

# Pack M6 pairs against both band edges to take the band's current
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -number_of_straps 5 \
  -offset [expr {$band_start - 0.1 - 5 * 0.768 - $core_bottom}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -number_of_straps 5 \
  -offset [expr {$band_end + 0.1 - $core_bottom}]

# Keep the via stacks to four columns so that the M3 tracks under the wide stripes stay free for
# vertical signals. The M6 vias take the same count, because via columns that did not line up
# left the band fed from one edge only in the drop analysis.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
add_pdn_connect -grid core -layers {M5 M6} -max_columns 4

# Join the memories' M4 supply bars to the M5 stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Place pins after the grid so that they fall between its M6 stripes. They hug the band's
# edges, where the top's buses drop out of the band, about five M6 tracks apart.
set band_bottom [expr {[to_um [$die yMin]] + [to_um [$die dy]] / 3.0 - 1.0}]
set band_top [expr {[to_um [$die yMin]] + 2.0 * [to_um [$die dy]] / 3.0 + 1.0}]
set m6_supply [supply_intervals M6 y]
set pin_pitch 0.32

proc spread_outside_band {names edge} {
  set half [expr {([llength $names] + 1) / 2}]
  set reach [expr {max(10.0, $half * $::pin_pitch)}]
  spread_pins [lrange $names 0 [expr {$half - 1}]] $edge M6 [expr {$::band_bottom - $reach}] $::band_bottom $::m6_supply
  spread_pins [lrange $names $half end] $edge M6 $::band_top [expr {$::band_top + $reach}] $::m6_supply
}

set west [concat [port_names load_*] [port_names cfg_*]]
set east [concat [port_names result_*] [port_names status_*]]
spread_outside_band $west west
spread_outside_band $east east

# Put the clock in the middle of the north pins
set north [concat [port_names scan_in*] [port_names core_rst_n] [port_names core_clk] \
  [port_names scan_en] [port_names scan_out*]]
set center [expr {[to_um [$die xCenter]]}]
spread_pins $north north M5 [expr {$center - 12.0}] [expr {$center + 12.0}] [supply_intervals M5 x]

set placed [llength [concat $west $east $north]]
set ports [llength [[block] getBTerms]]
if {$placed + 2 != $ports} {
  error "flow: $placed of [expr {$ports - 2}] signal ports have a planned edge"
}

save_stage power
