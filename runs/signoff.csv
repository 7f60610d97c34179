name,figure,value
junedar_zs,bench_lanes,16
junedar_zs,bench_pass_latency_cycles,5
junedar_zs,bench_quad_cycles,6016
junedar_zs,bench_quads,3004
junedar_zs,bench_tile_gap_cycles,5
junedar_zs,bench_zread_latency_cycles,6
junedar_zs,cell_area_um2,13083.8
junedar_zs,core_area_um2,40172.4
junedar_zs,die_area_um2,41972.9
junedar_zs,die_aspect_ratio,1.59933
junedar_zs,excepted_endpoints,12
junedar_zs,exceptions,13
junedar_zs,hold_slack_ns,0.013796
junedar_zs,max_delays_ns,12.856
junedar_zs,period_ns,0.952
junedar_zs,power_mw,141.901
junedar_zs,quad_interval_ratio,1.00133
junedar_zs,setup_slack_ns,0.02254
junedar_zs,synth_cells,53949
junedar_zs,timed_endpoints,82704
junedar_zs,wire_length_um,965439
junedar_zs_1150,bench_lanes,16
junedar_zs_1150,bench_pass_latency_cycles,5
junedar_zs_1150,bench_quad_cycles,6016
junedar_zs_1150,bench_quads,3004
junedar_zs_1150,bench_tile_gap_cycles,5
junedar_zs_1150,bench_zread_latency_cycles,6
junedar_zs_1150,cell_area_um2,13868
junedar_zs_1150,core_area_um2,40172.4
junedar_zs_1150,die_area_um2,41972.9
junedar_zs_1150,die_aspect_ratio,1.59933
junedar_zs_1150,excepted_endpoints,12
junedar_zs_1150,exceptions,13
junedar_zs_1150,hold_slack_ns,0.009768
junedar_zs_1150,max_delays_ns,12.607
junedar_zs_1150,period_ns,0.869
junedar_zs_1150,power_mw,157.721
junedar_zs_1150,quad_interval_ratio,1.00133
junedar_zs_1150,setup_slack_ns,0.021044
junedar_zs_1150,synth_cells,55302
junedar_zs_1150,timed_endpoints,82704
junedar_zs_1150,wire_length_um,986139
junedar_zs_b0,bench_lanes,16
junedar_zs_b0,bench_pass_latency_cycles,5
junedar_zs_b0,bench_quad_cycles,6016
junedar_zs_b0,bench_quads,3004
junedar_zs_b0,bench_tile_gap_cycles,5
junedar_zs_b0,bench_zread_latency_cycles,6
junedar_zs_b0,cell_area_um2,13093.4
junedar_zs_b0,core_area_um2,40172.4
junedar_zs_b0,die_area_um2,41972.9
junedar_zs_b0,die_aspect_ratio,1.59933
junedar_zs_b0,eco_touched_share,0.00217377
junedar_zs_b0,excepted_endpoints,12
junedar_zs_b0,exceptions,13
junedar_zs_b0,hold_slack_ns,0.008809
junedar_zs_b0,max_delays_ns,12.856
junedar_zs_b0,period_ns,0.952
junedar_zs_b0,power_mw,141.908
junedar_zs_b0,quad_interval_ratio,1.00133
junedar_zs_b0,setup_slack_ns,0.022809
junedar_zs_b0,synth_cells,53949
junedar_zs_b0,timed_endpoints,82704
junedar_zs_b0,wire_length_um,965548
junedar_zs_c0,bench_lanes,16
junedar_zs_c0,bench_pass_latency_cycles,5
junedar_zs_c0,bench_quad_cycles,6016
junedar_zs_c0,bench_quads,3004
junedar_zs_c0,bench_tile_gap_cycles,5
junedar_zs_c0,bench_zread_latency_cycles,6
junedar_zs_c0,cell_area_um2,13473.5
junedar_zs_c0,core_area_um2,40172.4
junedar_zs_c0,die_area_um2,41972.9
junedar_zs_c0,die_aspect_ratio,1.59933
junedar_zs_c0,eco_moved_share,0.000512183
junedar_zs_c0,excepted_endpoints,12
junedar_zs_c0,exceptions,13
junedar_zs_c0,hold_slack_ns,0.004349
junedar_zs_c0,max_delays_ns,12.856
junedar_zs_c0,period_ns,0.952
junedar_zs_c0,power_mw,142.34
junedar_zs_c0,quad_interval_ratio,1.00133
junedar_zs_c0,setup_slack_ns,0.014137
junedar_zs_c0,synth_cells,56349
junedar_zs_c0,timed_endpoints,83969
junedar_zs_c0,wire_length_um,993856
