name,figure,value
fhr_port,bench_cycles,12665
fhr_port,bench_hotspot_lane_rate,1
fhr_port,bench_lost_beats,0
fhr_port,bench_mac_stall_cycles,0
fhr_port,bench_port_rate_min,0.4337
fhr_port,bench_single_carrier_lane_rate,0.4828
fhr_port,bench_xbar_latency_max,5
fhr_port,cell_area_um2,3511.16
fhr_port,core_area_um2,12354.7
fhr_port,die_area_um2,12849.1
fhr_port,excepted_endpoints,348
fhr_port,exceptions,22
fhr_port,hold_slack_ns,0.000401
fhr_port,max_delays_ns,3.671
fhr_port,period_ns,1.111
fhr_port,power_mw,41.6428
fhr_port,setup_slack_ns,0.012407
fhr_port,synth_cells,20626
fhr_port,timed_endpoints,19078
fhr_port,wire_length_um,146303
fhr_top,bench_cycles,12665
fhr_top,bench_hotspot_lane_rate,1
fhr_top,bench_lost_beats,0
fhr_top,bench_mac_stall_cycles,0
fhr_top,bench_port_rate_min,0.4337
fhr_top,bench_single_carrier_lane_rate,0.4828
fhr_top,bench_xbar_latency_max,5
fhr_top,cell_area_um2,10932.6
fhr_top,core_area_um2,165524
fhr_top,die_area_um2,168211
fhr_top,excepted_endpoints,86
fhr_top,exceptions,8
fhr_top,hold_slack_ns,0.002995
fhr_top,max_delays_ns,3.671
fhr_top,period_ns,1.111
fhr_top,power_mw,350.361
fhr_top,setup_slack_ns,0.005242
fhr_top,synth_cells,56232
fhr_top,timed_endpoints,49821
fhr_top,wire_length_um,1.1253e+06
