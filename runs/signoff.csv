name,figure,value
ldpc_part,bench_frame_cycles,81776
ldpc_part,bench_frame_interval,73075
ldpc_part,bench_lanes,15
ldpc_part,bench_load_cycles_16qam,8689
ldpc_part,bench_load_cycles_256qam,8702
ldpc_part,bench_load_cycles_64qam,15820
ldpc_part,cell_area_um2,10022.3
ldpc_part,core_area_um2,49400.2
ldpc_part,die_area_um2,51339.3
ldpc_part,excepted_endpoints,0
ldpc_part,exceptions,3
ldpc_part,hold_slack_ns,0.001195
ldpc_part,period_ns,0.888889
ldpc_part,power_mw,75.9336
ldpc_part,setup_slack_ns,-0.029063
ldpc_part,synth_cells,48672
ldpc_part,timed_endpoints,73321
ldpc_part,wire_length_um,736250
