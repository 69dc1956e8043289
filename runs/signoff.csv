name,figure,value
irc,bench_cycles_per_sweep,1025
irc,bench_latency_cycles,19
irc,cell_area_um2,1.34943e+06
irc,core_area_um2,3.34752e+06
irc,die_area_um2,3.42857e+06
irc,excepted_endpoints,16
irc,exceptions,10
irc,hold_slack_ns,0.051033
irc,max_delays_ns,25.41
irc,period_ns,8.47
irc,power_mw,105.722
irc,setup_slack_ns,-0.948892
irc,synth_cells,104645
irc,timed_endpoints,43671
irc,wire_length_um,7.90883e+06
