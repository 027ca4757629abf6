name,figure,value
raim_channel,bench_cycles,12029
raim_channel,bench_sequential_write_cycles_per_line,3.758
raim_channel,cell_area_um2,7517.74
raim_channel,core_area_um2,12645.2
raim_channel,die_area_um2,13164.9
raim_channel,excepted_endpoints,7066
raim_channel,exceptions,19
raim_channel,hold_slack_ns,0.016425
raim_channel,max_delays_ns,3.80557
raim_channel,period_ns,0.8889
raim_channel,setup_slack_ns,0.011747
raim_channel,synth_cells,27981
raim_channel,timed_endpoints,77717
raim_channel,wire_length_um,329788
