name,figure,value
irc,bench_cycles_per_sweep,1025
irc,bench_latency_cycles,19
irc,cell_area_um2,1.30819e+06
irc,core_area_um2,3.34752e+06
irc,die_area_um2,3.42857e+06
irc,excepted_endpoints,12
irc,exceptions,10
irc,hold_slack_ns,-0.116839
irc,max_delays_ns,25.41
irc,period_ns,8.47
irc,power_mw,106.706
irc,setup_slack_ns,-6.58215
irc,synth_cells,104645
irc,timed_endpoints,43669
irc,wire_length_um,8.14454e+06
