name,figure,value
raim_channel,bench_cycles,14229
raim_channel,cell_area_um2,7181.57
raim_channel,core_area_um2,12602.4
raim_channel,die_area_um2,13121.4
raim_channel,excepted_endpoints,7082
raim_channel,exceptions,19
raim_channel,hold_slack_ns,0.006679
raim_channel,max_delays_ns,3.80557
raim_channel,period_ns,0.8889
raim_channel,setup_slack_ns,0.097407
raim_channel,synth_cells,27799
raim_channel,timed_endpoints,79008
raim_channel,wire_length_um,321004
