name,figure,value
dpd_adapter,bench_lanes,4
dpd_adapter,bench_turnaround_cycles,28
dpd_adapter,bench_update_cycles,540
dpd_adapter,cell_area_um2,14039.3
dpd_adapter,core_area_um2,30360.4
dpd_adapter,die_area_um2,31128.7
dpd_adapter,excepted_endpoints,216
dpd_adapter,exceptions,10
dpd_adapter,hold_slack_ns,0.008226
dpd_adapter,max_delays_ns,3.17817
dpd_adapter,period_ns,0.678168
dpd_adapter,power_mw,158.285
dpd_adapter,setup_slack_ns,0.019868
dpd_adapter,synth_cells,77211
dpd_adapter,timed_endpoints,66327
dpd_adapter,update_lane_cycles,1952
dpd_adapter,wire_length_um,689629
dpd_adapter_eco2,bench_lanes,4
dpd_adapter_eco2,bench_turnaround_cycles,28
dpd_adapter_eco2,bench_update_cycles,540
dpd_adapter_eco2,cell_area_um2,14039.3
dpd_adapter_eco2,core_area_um2,30360.4
dpd_adapter_eco2,die_area_um2,31128.7
dpd_adapter_eco2,excepted_endpoints,216
dpd_adapter_eco2,exceptions,10
dpd_adapter_eco2,hold_slack_ns,0.008226
dpd_adapter_eco2,max_delays_ns,3.17817
dpd_adapter_eco2,period_ns,0.678168
dpd_adapter_eco2,power_mw,158.285
dpd_adapter_eco2,setup_slack_ns,0.018768
dpd_adapter_eco2,synth_cells,77530
dpd_adapter_eco2,timed_endpoints,66329
dpd_adapter_eco2,update_lane_cycles,1952
dpd_adapter_eco2,wire_length_um,689679
