name,figure,value
btx,bench_burst_latency_cycles,18
btx,bench_cycles,165392
btx,bench_throughput_pct,100
btx,burst_latency_spread_cycles,0
btx,cell_area_um2,1.06699e+06
btx,core_area_um2,2.5202e+06
btx,die_area_um2,2.59805e+06
btx,excepted_endpoints,2210
btx,exceptions,7
btx,hold_slack_ns,0.052139
btx,max_delays_ns,48.68
btx,period_ns,8.68
btx,power_mw,49.5425
btx,setup_slack_ns,1.31217
btx,synth_cells,60743
btx,timed_endpoints,30320
btx,wire_length_um,2.68716e+06
btx128,bench_burst_latency_cycles,18
btx128,bench_cycles,165364
btx128,bench_throughput_pct,100
btx128,burst_latency_spread_cycles,0
btx128,cell_area_um2,1.06699e+06
btx128,core_area_um2,2.5202e+06
btx128,die_area_um2,2.59805e+06
btx128,excepted_endpoints,2210
btx128,exceptions,7
btx128,hold_slack_ns,0.052139
btx128,max_delays_ns,47.8125
btx128,period_ns,7.8125
btx128,power_mw,54.9427
btx128,setup_slack_ns,0.444673
btx128,synth_cells,60743
btx128,timed_endpoints,30320
btx128,wire_length_um,2.68716e+06
