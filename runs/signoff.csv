name,figure,value
btx,bench_burst_latency_cycles,18
btx,bench_cycles,165357
btx,bench_throughput_pct,100
btx,burst_latency_spread_cycles,0
btx,cell_area_um2,1.05107e+06
btx,core_area_um2,2.5202e+06
btx,die_area_um2,2.59805e+06
btx,excepted_endpoints,2070
btx,exceptions,7
btx,hold_slack_ns,0.053862
btx,max_delays_ns,48.68
btx,period_ns,8.68
btx,power_mw,62.6165
btx,setup_slack_ns,0.632479
btx,synth_cells,59877
btx,timed_endpoints,29559
btx,wire_length_um,2.66457e+06
