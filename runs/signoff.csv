name,figure,value
vse_tile,bench_lanes,32
vse_tile,bench_stream_cycles,2428
vse_tile,bench_stream_distances,605
vse_tile,bench_walk_cycles,2908
vse_tile,bench_walk_distances,175
vse_tile,cell_area_um2,6722.14
vse_tile,core_area_um2,54520.9
vse_tile,die_area_um2,56612.7
vse_tile,excepted_endpoints,708
vse_tile,exceptions,18
vse_tile,hold_slack_ns,0.008008
vse_tile,max_delays_ns,13.5
vse_tile,period_ns,1
vse_tile,power_mw,141.372
vse_tile,setup_slack_ns,0.092349
vse_tile,stream_efficiency,1.00331
vse_tile,synth_cells,38218
vse_tile,timed_endpoints,41543
vse_tile,walk_cycles_per_distance,16.6171
vse_tile,wire_length_um,559984
