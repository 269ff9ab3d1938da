name,figure,value
vse_tile,bench_lanes,32
vse_tile,bench_stream_cycles,2428
vse_tile,bench_stream_distances,605
vse_tile,bench_walk_cycles,2908
vse_tile,bench_walk_distances,175
vse_tile,cell_area_um2,6617.63
vse_tile,core_area_um2,54520.9
vse_tile,die_area_um2,56612.7
vse_tile,excepted_endpoints,708
vse_tile,exceptions,18
vse_tile,hold_slack_ns,0.003824
vse_tile,max_delays_ns,13.5
vse_tile,period_ns,1
vse_tile,power_mw,141.224
vse_tile,setup_slack_ns,0.093618
vse_tile,stream_efficiency,1.00331
vse_tile,synth_cells,37033
vse_tile,timed_endpoints,41551
vse_tile,walk_cycles_per_distance,16.6171
vse_tile,wire_length_um,567139
vse_tile_compact,bench_lanes,32
vse_tile_compact,bench_stream_cycles,2428
vse_tile_compact,bench_stream_distances,605
vse_tile_compact,bench_walk_cycles,4467
vse_tile_compact,bench_walk_distances,340
vse_tile_compact,cell_area_um2,6644.97
vse_tile_compact,core_area_um2,48205.9
vse_tile_compact,die_area_um2,50174.1
vse_tile_compact,excepted_endpoints,716
vse_tile_compact,exceptions,18
vse_tile_compact,hold_slack_ns,0.007803
vse_tile_compact,max_delays_ns,13.5
vse_tile_compact,period_ns,1
vse_tile_compact,power_mw,141.453
vse_tile_compact,setup_slack_ns,0.055994
vse_tile_compact,stream_efficiency,1.00331
vse_tile_compact,synth_cells,37179
vse_tile_compact,timed_endpoints,41565
vse_tile_compact,walk_cycles_per_distance,13.1382
vse_tile_compact,wire_length_um,613426
vse_tile_eco1,bench_lanes,32
vse_tile_eco1,bench_stream_cycles,2428
vse_tile_eco1,bench_stream_distances,605
vse_tile_eco1,bench_walk_cycles,4467
vse_tile_eco1,bench_walk_distances,340
vse_tile_eco1,cell_area_um2,6722.27
vse_tile_eco1,core_area_um2,54520.9
vse_tile_eco1,die_area_um2,56612.7
vse_tile_eco1,eco_cells,2
vse_tile_eco1,excepted_endpoints,708
vse_tile_eco1,exceptions,18
vse_tile_eco1,hold_slack_ns,0.008017
vse_tile_eco1,max_delays_ns,13.5
vse_tile_eco1,period_ns,1
vse_tile_eco1,power_mw,141.566
vse_tile_eco1,setup_slack_ns,0.092349
vse_tile_eco1,stream_efficiency,1.00331
vse_tile_eco1,synth_cells,38261
vse_tile_eco1,timed_endpoints,41543
vse_tile_eco1,walk_cycles_per_distance,13.1382
vse_tile_eco1,wire_length_um,559990
vse_tile_eco2,bench_lanes,32
vse_tile_eco2,bench_stream_cycles,2428
vse_tile_eco2,bench_stream_distances,605
vse_tile_eco2,bench_walk_cycles,4467
vse_tile_eco2,bench_walk_distances,340
vse_tile_eco2,cell_area_um2,6722.4
vse_tile_eco2,core_area_um2,54520.9
vse_tile_eco2,die_area_um2,56612.7
vse_tile_eco2,eco_cells,5
vse_tile_eco2,excepted_endpoints,716
vse_tile_eco2,exceptions,18
vse_tile_eco2,hold_slack_ns,0.008017
vse_tile_eco2,max_delays_ns,13.5
vse_tile_eco2,period_ns,1
vse_tile_eco2,power_mw,141.566
vse_tile_eco2,setup_slack_ns,0.084821
vse_tile_eco2,stream_efficiency,1.00331
vse_tile_eco2,synth_cells,38284
vse_tile_eco2,timed_endpoints,41551
vse_tile_eco2,walk_cycles_per_distance,13.1382
vse_tile_eco2,wire_length_um,560532
vse_tile_eco3,bench_lanes,32
vse_tile_eco3,bench_stream_cycles,2428
vse_tile_eco3,bench_stream_distances,605
vse_tile_eco3,bench_walk_cycles,4467
vse_tile_eco3,bench_walk_distances,340
vse_tile_eco3,cell_area_um2,6647.77
vse_tile_eco3,core_area_um2,54520.9
vse_tile_eco3,die_area_um2,56612.7
vse_tile_eco3,excepted_endpoints,716
vse_tile_eco3,exceptions,18
vse_tile_eco3,hold_slack_ns,0.008055
vse_tile_eco3,max_delays_ns,13.5
vse_tile_eco3,period_ns,1
vse_tile_eco3,power_mw,141.475
vse_tile_eco3,setup_slack_ns,0.116973
vse_tile_eco3,stream_efficiency,1.00331
vse_tile_eco3,synth_cells,37179
vse_tile_eco3,timed_endpoints,41565
vse_tile_eco3,walk_cycles_per_distance,13.1382
vse_tile_eco3,wire_length_um,568386
vse_tile_eco4,bench_lanes,32
vse_tile_eco4,bench_stream_cycles,2428
vse_tile_eco4,bench_stream_distances,605
vse_tile_eco4,bench_walk_cycles,4467
vse_tile_eco4,bench_walk_distances,340
vse_tile_eco4,cell_area_um2,6660.71
vse_tile_eco4,core_area_um2,54520.9
vse_tile_eco4,die_area_um2,56612.7
vse_tile_eco4,excepted_endpoints,728
vse_tile_eco4,exceptions,18
vse_tile_eco4,hold_slack_ns,0.001974
vse_tile_eco4,max_delays_ns,13.5
vse_tile_eco4,period_ns,1
vse_tile_eco4,power_mw,141.609
vse_tile_eco4,setup_slack_ns,0.07129
vse_tile_eco4,stream_efficiency,1.00331
vse_tile_eco4,synth_cells,37069
vse_tile_eco4,timed_endpoints,41589
vse_tile_eco4,walk_cycles_per_distance,13.1382
vse_tile_eco4,wire_length_um,567816
vse_tile_fast,bench_lanes,32
vse_tile_fast,bench_stream_cycles,2428
vse_tile_fast,bench_stream_distances,605
vse_tile_fast,bench_walk_cycles,4467
vse_tile_fast,bench_walk_distances,340
vse_tile_fast,cell_area_um2,6806.91
vse_tile_fast,core_area_um2,54520.9
vse_tile_fast,die_area_um2,56612.7
vse_tile_fast,excepted_endpoints,716
vse_tile_fast,exceptions,18
vse_tile_fast,hold_slack_ns,0.008262
vse_tile_fast,max_delays_ns,13.333
vse_tile_fast,period_ns,0.833
vse_tile_fast,power_mw,169.41
vse_tile_fast,setup_slack_ns,0.019014
vse_tile_fast,stream_distances_per_ns,0.299131
vse_tile_fast,stream_efficiency,1.00331
vse_tile_fast,synth_cells,38770
vse_tile_fast,timed_endpoints,41565
vse_tile_fast,walk_cycles_per_distance,13.1382
vse_tile_fast,wire_length_um,569069
vse_tile_low_power,bench_lanes,32
vse_tile_low_power,bench_stream_cycles,2428
vse_tile_low_power,bench_stream_distances,605
vse_tile_low_power,bench_walk_cycles,4467
vse_tile_low_power,bench_walk_distances,340
vse_tile_low_power,cell_area_um2,6750.13
vse_tile_low_power,core_area_um2,54520.9
vse_tile_low_power,die_area_um2,56612.7
vse_tile_low_power,excepted_endpoints,716
vse_tile_low_power,exceptions,18
vse_tile_low_power,hold_slack_ns,0.008264
vse_tile_low_power,max_delays_ns,13.5
vse_tile_low_power,period_ns,1
vse_tile_low_power,power_mw,81.9455
vse_tile_low_power,setup_slack_ns,0.105885
vse_tile_low_power,stream_efficiency,1.00331
vse_tile_low_power,synth_cells,38127
vse_tile_low_power,timed_endpoints,41623
vse_tile_low_power,walk_cycles_per_distance,13.1382
vse_tile_low_power,wire_length_um,571732
