name,figure,value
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
