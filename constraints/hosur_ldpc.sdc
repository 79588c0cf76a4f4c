# HOSUR-LDPC cluster constraints

# Mode (func or shift), as the timing run names it
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "hosur_ldpc.sdc: unknown mode $mode"
}

# Periods and port budgets
# In shift every clock runs at 5 ns and each stream and APB port keeps the share of the
# period that it has in func (read buffer 50%, host 40%, APB 45%). Scan ports take 30% of
# the period in both modes.
if {$mode eq "func"} {
    set core_period 709
    set apb_period 10000
    set read_buffer_delay 355
    set host_delay 284
    set apb_delay 4500
    set core_scan_delay 213
    set apb_scan_delay 3000
} else {
    set core_period 5000
    set apb_period 5000
    set read_buffer_delay 2500
    set host_delay 2000
    set apb_delay 2250
    set core_scan_delay 1500
    set apb_scan_delay 1500
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Input stream, read buffer across the die
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core -max $read_buffer_delay $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $read_buffer_delay [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output stream, host buffer beside the cluster
set_input_delay {*}$core -max $host_delay [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set host_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max $host_delay $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -max $apb_delay $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_delay $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains 0 to 32 on the core clock, chain 33 on the APB clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 32} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $core_scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb -max $apb_scan_delay [get_ports {scan_in[33]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb -max $apb_scan_delay [get_ports {scan_out[33]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[33]}]

# Clock crossings
# Both directions pass only through the four-phase handshake and its synchronizers, whose
# data the sender holds until the acknowledge returns. Each crossing path is bounded by the
# receiving clock's period, so that held data has settled before the receiver sees the
# synchronized request two of its cycles later.

# Bound APB to core paths by one core period, since they pass only through synchronizers and held data.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Drop hold on APB to core paths, since the synchronizers and the held data tolerate any early arrival.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound core to APB paths by one APB period, since they pass only through synchronizers and held data.
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Drop hold on core to APB paths, since the synchronizers and the held data tolerate any early arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Asynchronous resets
# Bound the raw core reset to its synchronizers by one core period, since it changes at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Drop hold on the raw core reset, since its synchronizers sample it at any phase.
set_false_path -hold -from [get_ports core_rst_n]

# Bound the raw APB reset to its synchronizer by one APB period, since it changes at any time.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
# Drop hold on the raw APB reset, since its synchronizer samples it at any phase.
set_false_path -hold -from [get_ports apb_rst_n]
