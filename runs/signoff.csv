name,figure,value
prach_lane,bench_lane_dropped_samples,0
prach_lane,bench_occasion_latency_cycles,17090
prach_lane,bench_turnaround_cycles,2263
prach_lane,cell_area_um2,6308.37
prach_lane,core_area_um2,9815.26
prach_lane,die_area_um2,10270.2
prach_lane,excepted_endpoints,240
prach_lane,exceptions,8
prach_lane,hold_slack_ns,0.002854
prach_lane,max_delays_ns,11
prach_lane,period_ns,1
prach_lane,power_mw,12.9547
prach_lane,setup_slack_ns,0.008482
prach_lane,synth_cells,40087
prach_lane,timed_endpoints,27456
prach_lane,wire_length_um,150057
