name,figure,value
bicm_top,bench_frame_cycles,81776
bicm_top,bench_frame_interval,73075
bicm_top,bench_lanes,15
bicm_top,bench_load_cycles_16qam,8689
bicm_top,bench_load_cycles_256qam,8702
bicm_top,bench_load_cycles_64qam,15820
bicm_top,cell_area_um2,12661.4
bicm_top,core_area_um2,417948
bicm_top,die_area_um2,425316
bicm_top,excepted_endpoints,172
bicm_top,exceptions,10
bicm_top,frame_cycles_at_15_lanes,81776
bicm_top,frame_interval_at_15_lanes,73075
bicm_top,hold_slack_ns,-0.74498
bicm_top,max_delays_ns,16.7778
bicm_top,period_ns,0.888889
bicm_top,power_mw,480.561
bicm_top,setup_slack_ns,-0.542232
bicm_top,synth_cells,55461
bicm_top,timed_endpoints,82323
bicm_top,wire_length_um,1.74518e+06
ldpc_part,bench_frame_cycles,82533
ldpc_part,bench_frame_interval,73832
ldpc_part,bench_lanes,15
ldpc_part,bench_load_cycles_16qam,8689
ldpc_part,bench_load_cycles_256qam,8702
ldpc_part,bench_load_cycles_64qam,15820
ldpc_part,cell_area_um2,10362.9
ldpc_part,core_area_um2,49997.6
ldpc_part,die_area_um2,51948.3
ldpc_part,excepted_endpoints,0
ldpc_part,exceptions,3
ldpc_part,hold_slack_ns,0.003602
ldpc_part,period_ns,0.888889
ldpc_part,power_mw,76.168
ldpc_part,setup_slack_ns,0.003214
ldpc_part,synth_cells,50779
ldpc_part,timed_endpoints,75772
ldpc_part,wire_length_um,746230
ldpc_part-b0,bench_frame_cycles,82533
ldpc_part-b0,bench_frame_interval,73832
ldpc_part-b0,bench_lanes,15
ldpc_part-b0,bench_load_cycles_16qam,8689
ldpc_part-b0,bench_load_cycles_256qam,8702
ldpc_part-b0,bench_load_cycles_64qam,15820
ldpc_part-b0,cell_area_um2,10362.9
ldpc_part-b0,core_area_um2,49997.6
ldpc_part-b0,die_area_um2,51948.3
ldpc_part-b0,excepted_endpoints,0
ldpc_part-b0,exceptions,3
ldpc_part-b0,hold_slack_ns,0.003602
ldpc_part-b0,period_ns,0.888889
ldpc_part-b0,power_mw,76.1681
ldpc_part-b0,setup_slack_ns,0.003214
ldpc_part-b0,synth_cells,50837
ldpc_part-b0,timed_endpoints,75774
ldpc_part-b0,wire_length_um,746318
