name,figure,value
btx,bench_burst_latency_cycles,18
btx,bench_cycles,165357
btx,bench_throughput_pct,100
btx,burst_latency_spread_cycles,0
btx,cell_area_um2,1.0767e+06
btx,core_area_um2,2.5202e+06
btx,die_area_um2,2.59805e+06
btx,excepted_endpoints,2066
btx,exceptions,7
btx,hold_slack_ns,-0.009662
btx,max_delays_ns,48.68
btx,period_ns,8.68
btx,power_mw,66.6469
btx,setup_slack_ns,0.608773
btx,synth_cells,60025
btx,timed_endpoints,29759
btx,wire_length_um,3.0971e+06
