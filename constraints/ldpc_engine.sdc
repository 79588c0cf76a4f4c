# LDPC engine constraints

# Mode (func or shift), as the timing run names it
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ldpc_engine.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "func"} {
    set core_period 709
} else {
    set core_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held low: functional capture through the flops' data pins.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Scan enable held high: the chains shift and every clock gate is open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Record macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
#
# Every engine port meets a strip register of the top one cycle away, over at most about
# 600 um of M6 with repeaters only in the 12 um channels, so in segments of about 192 um.
# Timed at SS with 5% derate and BUFx12f repeaters, a load bus takes 75 ps from the strip
# register's clock, 30 ps through the strip's buffer and 264 ps through four repeater
# stages over 611 um: 369 ps at the farthest engine's pin. With 30 ps for skew between
# strip and engine registers and 50 ps for detours, inputs get 450 ps, which leaves the
# engine 238 ps from pin to pin register. A result bus takes 272 ps through four stages
# over 597 um to the east strip, whose register needs 8 ps of setup. With the same skew
# and detour allowances, outputs get 360 ps, which leaves the engine 328 ps from its
# output register to the pin. Scan and reset ports take the same budgets.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set engine_inputs [get_ports {load_valid load_last load_data* load_tag* load_framing
                              cfg_threshold* cfg_max_iter* result_ready core_rst_n scan_in*}]
set_input_delay {*}$core -max 450 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs

set engine_outputs [get_ports {load_ready result_valid result_last result_data*
                               status_tag* status_iterations* status_syndrome_zero status_framing scan_out*}]
set_output_delay {*}$core -max 360 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs
