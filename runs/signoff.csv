name,figure,value
irc,bench_cycles_per_sweep,1025
irc,bench_latency_cycles,19
irc,cell_area_um2,1.35859e+06
irc,core_area_um2,3.34752e+06
irc,die_area_um2,3.42857e+06
irc,excepted_endpoints,8
irc,exceptions,10
irc,hold_slack_ns,0.058423
irc,max_delays_ns,25.41
irc,period_ns,8.47
irc,power_mw,108.446
irc,setup_slack_ns,0.06282
irc,synth_cells,106112
irc,timed_endpoints,44773
irc,wire_length_um,7.38086e+06
