name,figure,value
hosur_ldpc,bench_cycles_per_codeword,432
hosur_ldpc,bench_mean_iterations,5.8
hosur_ldpc,bench_peak_iterations,20
hosur_ldpc,bench_steady_end_ns,12339.4
hosur_ldpc,bench_steady_start_ns,2844.5
hosur_ldpc,cell_area_um2,4835.46
hosur_ldpc,core_area_um2,403897
hosur_ldpc,die_area_um2,406720
hosur_ldpc,excepted_endpoints,328
hosur_ldpc,exceptions,10
hosur_ldpc,hold_slack_ns,0.008742
hosur_ldpc,max_delays_ns,15.709
hosur_ldpc,period_ns,0.709
hosur_ldpc,power_mw,656.545
hosur_ldpc,setup_slack_ns,0.023303
hosur_ldpc,synth_cells,15563
hosur_ldpc,timed_endpoints,25104
hosur_ldpc,wire_length_um,1.07465e+06
hosur_ldpc_eco1,bench_cycles_per_codeword,432
hosur_ldpc_eco1,bench_mean_iterations,5.8
hosur_ldpc_eco1,bench_peak_iterations,20
hosur_ldpc_eco1,bench_steady_end_ns,12339.4
hosur_ldpc_eco1,bench_steady_start_ns,2844.5
hosur_ldpc_eco1,cell_area_um2,4856.38
hosur_ldpc_eco1,core_area_um2,403897
hosur_ldpc_eco1,die_area_um2,406720
hosur_ldpc_eco1,excepted_endpoints,328
hosur_ldpc_eco1,exceptions,10
hosur_ldpc_eco1,hold_slack_ns,0.008742
hosur_ldpc_eco1,max_delays_ns,15.709
hosur_ldpc_eco1,period_ns,0.709
hosur_ldpc_eco1,power_mw,656.551
hosur_ldpc_eco1,setup_slack_ns,0.023354
hosur_ldpc_eco1,synth_cells,15889
hosur_ldpc_eco1,timed_endpoints,25104
hosur_ldpc_eco1,wire_length_um,1.08918e+06
hosur_ldpc_eco2,bench_cycles_per_codeword,432
hosur_ldpc_eco2,bench_mean_iterations,5.8
hosur_ldpc_eco2,bench_peak_iterations,20
hosur_ldpc_eco2,bench_steady_end_ns,12339.4
hosur_ldpc_eco2,bench_steady_start_ns,2844.5
hosur_ldpc_eco2,cell_area_um2,4793.18
hosur_ldpc_eco2,core_area_um2,403897
hosur_ldpc_eco2,die_area_um2,406720
hosur_ldpc_eco2,excepted_endpoints,328
hosur_ldpc_eco2,exceptions,10
hosur_ldpc_eco2,hold_slack_ns,0.003772
hosur_ldpc_eco2,max_delays_ns,15.709
hosur_ldpc_eco2,period_ns,0.709
hosur_ldpc_eco2,power_mw,655.959
hosur_ldpc_eco2,setup_slack_ns,0.028808
hosur_ldpc_eco2,synth_cells,15889
hosur_ldpc_eco2,timed_endpoints,25104
hosur_ldpc_eco2,wire_length_um,1.08829e+06
hosur_ldpc_eco3,bench_cycles_per_codeword,432
hosur_ldpc_eco3,bench_mean_iterations,5.8
hosur_ldpc_eco3,bench_peak_iterations,20
hosur_ldpc_eco3,bench_steady_end_ns,12339.4
hosur_ldpc_eco3,bench_steady_start_ns,2844.5
hosur_ldpc_eco3,cell_area_um2,4793.18
hosur_ldpc_eco3,core_area_um2,403897
hosur_ldpc_eco3,die_area_um2,406720
hosur_ldpc_eco3,excepted_endpoints,328
hosur_ldpc_eco3,exceptions,10
hosur_ldpc_eco3,hold_slack_ns,0.003772
hosur_ldpc_eco3,max_delays_ns,15.709
hosur_ldpc_eco3,period_ns,0.709
hosur_ldpc_eco3,power_mw,655.96
hosur_ldpc_eco3,setup_slack_ns,0.028808
hosur_ldpc_eco3,synth_cells,15736
hosur_ldpc_eco3,timed_endpoints,25104
hosur_ldpc_eco3,wire_length_um,1.08833e+06
ldpc_engine,cell_area_um2,9341.79
ldpc_engine,core_area_um2,23992.8
ldpc_engine,die_area_um2,43226.7
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,2
ldpc_engine,hold_slack_ns,0.004719
ldpc_engine,period_ns,0.709
ldpc_engine,power_mw,78.6899
ldpc_engine,setup_slack_ns,0.018094
ldpc_engine,synth_cells,53161
ldpc_engine,timed_endpoints,50278
ldpc_engine,wire_length_um,580844
ldpc_engine_eco2,cell_area_um2,9394.27
ldpc_engine_eco2,core_area_um2,23992.8
ldpc_engine_eco2,die_area_um2,43226.7
ldpc_engine_eco2,excepted_endpoints,0
ldpc_engine_eco2,exceptions,2
ldpc_engine_eco2,hold_slack_ns,0.004345
ldpc_engine_eco2,period_ns,0.709
ldpc_engine_eco2,power_mw,78.6929
ldpc_engine_eco2,setup_slack_ns,0.017985
ldpc_engine_eco2,synth_cells,53161
ldpc_engine_eco2,timed_endpoints,50278
ldpc_engine_eco2,wire_length_um,581140
