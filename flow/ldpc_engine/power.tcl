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

# Build rails, M5 stripes everywhere and M6 stripes outside the band
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply bars to the M5 stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Place pins after the grid so that they fall between its M6 stripes. They hug the band's
# edges, where the top's buses drop out of the band, about five M6 tracks apart.
set core [[block] getCoreArea]
set die [[block] getDieArea]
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
