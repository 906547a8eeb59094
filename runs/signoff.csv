name,figure,value
cid_lane,bench_busy_end_ns,1.58736e+06
cid_lane,bench_busy_start_ns,717769
cid_lane,bench_cycles,185163
cid_lane,bench_throughput_gbps,2.666
cid_lane,cell_area_um2,345516
cid_lane,core_area_um2,1.14587e+06
cid_lane,die_area_um2,1.18128e+06
cid_lane,excepted_endpoints,820
cid_lane,exceptions,14
cid_lane,hold_slack_ns,0.101278
cid_lane,max_delays_ns,5
cid_lane,period_ns,8.573
cid_lane,power_mw,10.7175
cid_lane,setup_slack_ns,0.380139
cid_lane,synth_cells,13966
cid_lane,timed_endpoints,19436
cid_lane,wire_length_um,895106
cid_lane_eco,bench_busy_end_ns,1.58736e+06
cid_lane_eco,bench_busy_start_ns,717769
cid_lane_eco,bench_cycles,185163
cid_lane_eco,bench_throughput_gbps,2.666
cid_lane_eco,cell_area_um2,336090
cid_lane_eco,core_area_um2,1.14587e+06
cid_lane_eco,die_area_um2,1.18128e+06
cid_lane_eco,excepted_endpoints,820
cid_lane_eco,exceptions,14
cid_lane_eco,hold_slack_ns,0.111481
cid_lane_eco,max_delays_ns,5
cid_lane_eco,period_ns,8.573
cid_lane_eco,power_mw,15.2693
cid_lane_eco,setup_slack_ns,0.060471
cid_lane_eco,synth_cells,13280
cid_lane_eco,timed_endpoints,19308
cid_lane_eco,wire_length_um,845344
cid_top,bench_cycles,48591
cid_top,bench_throughput_gbps,10.665
cid_top,cell_area_um2,265122
cid_top,core_area_um2,5.75246e+06
cid_top,die_area_um2,5.80139e+06
cid_top,excepted_endpoints,310
cid_top,exceptions,14
cid_top,hold_slack_ns,0.100743
cid_top,max_delays_ns,5
cid_top,period_ns,8.573
cid_top,power_mw,56.1596
cid_top,setup_slack_ns,0.887062
cid_top,synth_cells,10046
cid_top,timed_endpoints,13383
cid_top,wire_length_um,1.68529e+06
cid_top_eco,bench_cycles,48591
cid_top_eco,bench_throughput_gbps,10.665
cid_top_eco,cell_area_um2,250064
cid_top_eco,core_area_um2,5.75246e+06
cid_top_eco,die_area_um2,5.80139e+06
cid_top_eco,excepted_endpoints,310
cid_top_eco,exceptions,14
cid_top_eco,hold_slack_ns,0.103152
cid_top_eco,max_delays_ns,5
cid_top_eco,period_ns,8.573
cid_top_eco,power_mw,74.3811
cid_top_eco,setup_slack_ns,0.925311
cid_top_eco,synth_cells,10092
cid_top_eco,timed_endpoints,13377
cid_top_eco,wire_length_um,1.62848e+06
