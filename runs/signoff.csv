name,figure,value
dpd_adapter_l8,bench_lanes,8
dpd_adapter_l8,bench_turnaround_cycles,28
dpd_adapter_l8,bench_update_cycles,289
dpd_adapter_l8,cell_area_um2,6964.46
dpd_adapter_l8,core_area_um2,41857.8
dpd_adapter_l8,die_area_um2,42759.1
dpd_adapter_l8,excepted_endpoints,212
dpd_adapter_l8,exceptions,10
dpd_adapter_l8,hold_slack_ns,0.007937
dpd_adapter_l8,max_delays_ns,3.17817
dpd_adapter_l8,period_ns,0.678168
dpd_adapter_l8,power_mw,126.801
dpd_adapter_l8,setup_slack_ns,0.016263
dpd_adapter_l8,synth_cells,27408
dpd_adapter_l8,timed_endpoints,35835
dpd_adapter_l8,update_lane_cycles,1896
dpd_adapter_l8,wire_length_um,382372
dpd_lane_tile,bench_lanes,8
dpd_lane_tile,bench_turnaround_cycles,28
dpd_lane_tile,bench_update_cycles,289
dpd_lane_tile,cell_area_um2,1846.09
dpd_lane_tile,core_area_um2,2762.44
dpd_lane_tile,die_area_um2,2996.07
dpd_lane_tile,excepted_endpoints,0
dpd_lane_tile,exceptions,2
dpd_lane_tile,hold_slack_ns,0.009357
dpd_lane_tile,period_ns,0.678168
dpd_lane_tile,power_mw,13.0329
dpd_lane_tile,setup_slack_ns,0.007762
dpd_lane_tile,synth_cells,10924
dpd_lane_tile,timed_endpoints,7334
dpd_lane_tile,wire_length_um,79933.6
