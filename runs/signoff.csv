name,figure,value
prach_lane,bench_lane_dropped_samples,0
prach_lane,bench_occasion_latency_cycles,17090
prach_lane,bench_turnaround_cycles,2263
prach_lane,cell_area_um2,6451.2
prach_lane,core_area_um2,9863.28
prach_lane,die_area_um2,10325.7
prach_lane,excepted_endpoints,240
prach_lane,exceptions,8
prach_lane,hold_slack_ns,0.003474
prach_lane,max_delays_ns,11
prach_lane,period_ns,1
prach_lane,power_mw,13.6156
prach_lane,setup_slack_ns,0.001492
prach_lane,synth_cells,40660
prach_lane,timed_endpoints,28574
prach_lane,wire_length_um,152778
prach_top,bench_lane_dropped_samples,0
prach_top,bench_occasion_latency_cycles,17090
prach_top,bench_turnaround_cycles,2263
prach_top,cell_area_um2,5893.5
prach_top,core_area_um2,98958.1
prach_top,die_area_um2,101752
prach_top,excepted_endpoints,384
prach_top,exceptions,9
prach_top,hold_slack_ns,0.004837
prach_top,max_delays_ns,11
prach_top,period_ns,1
prach_top,power_mw,103.358
prach_top,setup_slack_ns,0.013814
prach_top,synth_cells,38348
prach_top,timed_endpoints,22640
prach_top,wire_length_um,306019
prach_top_turnaround_late,bench_lane_dropped_samples,0
prach_top_turnaround_late,bench_occasion_latency_cycles,17090
prach_top_turnaround_late,bench_turnaround_cycles,2263
prach_top_turnaround_late,cell_area_um2,5956.56
prach_top_turnaround_late,core_area_um2,98369.4
prach_top_turnaround_late,die_area_um2,101155
prach_top_turnaround_late,excepted_endpoints,384
prach_top_turnaround_late,exceptions,9
prach_top_turnaround_late,hold_slack_ns,0.002865
prach_top_turnaround_late,max_delays_ns,11
prach_top_turnaround_late,period_ns,1
prach_top_turnaround_late,power_mw,125.955
prach_top_turnaround_late,setup_slack_ns,0.005915
prach_top_turnaround_late,synth_cells,38726
prach_top_turnaround_late,timed_endpoints,22620
prach_top_turnaround_late,wire_length_um,301828
