name,figure,value
btx,bench_burst_latency_cycles,18
btx,bench_cycles,165357
btx,bench_throughput_pct,100
btx,burst_latency_spread_cycles,0
btx,cell_area_um2,1.06166e+06
btx,core_area_um2,2.5202e+06
btx,die_area_um2,2.59805e+06
btx,excepted_endpoints,2066
btx,exceptions,7
btx,hold_slack_ns,0.054662
btx,max_delays_ns,48.68
btx,period_ns,8.68
btx,power_mw,64.0671
btx,setup_slack_ns,0.897827
btx,synth_cells,59942
btx,timed_endpoints,29759
btx,wire_length_um,3.11092e+06
