name,figure,value
dpd_adapter,bench_lanes,4
dpd_adapter,bench_turnaround_cycles,28
dpd_adapter,bench_update_cycles,540
dpd_adapter,cell_area_um2,13854.3
dpd_adapter,core_area_um2,30360.4
dpd_adapter,die_area_um2,31128.7
dpd_adapter,excepted_endpoints,200
dpd_adapter,exceptions,10
dpd_adapter,hold_slack_ns,0.00754
dpd_adapter,max_delays_ns,3.17817
dpd_adapter,period_ns,0.678168
dpd_adapter,power_mw,157.072
dpd_adapter,setup_slack_ns,0.019606
dpd_adapter,synth_cells,75362
dpd_adapter,timed_endpoints,66319
dpd_adapter,update_lane_cycles,1952
dpd_adapter,wire_length_um,673445
dpd_adapter_eco1,bench_lanes,4
dpd_adapter_eco1,bench_turnaround_cycles,28
dpd_adapter_eco1,bench_update_cycles,540
dpd_adapter_eco1,cell_area_um2,13855.9
dpd_adapter_eco1,core_area_um2,30360.4
dpd_adapter_eco1,die_area_um2,31128.7
dpd_adapter_eco1,excepted_endpoints,200
dpd_adapter_eco1,exceptions,10
dpd_adapter_eco1,hold_slack_ns,0.007541
dpd_adapter_eco1,max_delays_ns,3.17817
dpd_adapter_eco1,period_ns,0.678168
dpd_adapter_eco1,power_mw,157.075
dpd_adapter_eco1,setup_slack_ns,0.016171
dpd_adapter_eco1,synth_cells,76044
dpd_adapter_eco1,timed_endpoints,66319
dpd_adapter_eco1,update_lane_cycles,1952
dpd_adapter_eco1,wire_length_um,673946
