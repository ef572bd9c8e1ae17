name,figure,value
fhr_port,bench_cycles,12623
fhr_port,bench_hotspot_lane_rate,1
fhr_port,bench_lost_beats,0
fhr_port,bench_mac_stall_cycles,0
fhr_port,bench_port_rate_min,0.4337
fhr_port,bench_single_carrier_lane_rate,0.4832
fhr_port,bench_xbar_latency_max,5
fhr_port,cell_area_um2,3497.55
fhr_port,core_area_um2,12404
fhr_port,die_area_um2,12899.5
fhr_port,excepted_endpoints,348
fhr_port,exceptions,22
fhr_port,hold_slack_ns,0.004574
fhr_port,max_delays_ns,3.671
fhr_port,period_ns,1.111
fhr_port,power_mw,41.591
fhr_port,setup_slack_ns,0.008729
fhr_port,synth_cells,20773
fhr_port,timed_endpoints,19078
fhr_port,wire_length_um,145102
