name,figure,value
irc,bench_burst_end_ns,75150.1
irc,bench_burst_start_ns,66311.6
irc,bench_cycles_per_sweep,1025
irc,bench_idle_end_ns,126042
irc,bench_idle_short_end_ns,160362
irc,bench_idle_short_start_ns,134952
irc,bench_idle_start_ns,75222.1
irc,bench_latency_cycles,19
irc,cell_area_um2,1.41786e+06
irc,core_area_um2,3.34752e+06
irc,die_area_um2,3.42857e+06
irc,excepted_endpoints,16
irc,exceptions,10
irc,hold_slack_ns,0.024836
irc,max_delays_ns,25.41
irc,period_ns,8.47
irc,power_mw,113.925
irc,setup_slack_ns,0.313059
irc,synth_cells,111884
irc,timed_endpoints,44421
irc,wire_length_um,7.7245e+06
