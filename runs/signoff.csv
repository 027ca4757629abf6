name,figure,value
raim_channel,bench_cycles,6703
raim_channel,bench_read_cycles_per_line_ddr4800,1
raim_channel,bench_read_cycles_per_line_stride_1,1
raim_channel,bench_read_cycles_per_line_stride_16,1
raim_channel,bench_read_cycles_per_line_stride_4096,1
raim_channel,bench_read_cycles_per_line_stride_64,1
raim_channel,bench_sequential_write_cycles_per_line,3.733
raim_channel,cell_area_um2,7519.14
raim_channel,core_area_um2,12653.8
raim_channel,die_area_um2,13174.2
raim_channel,excepted_endpoints,7082
raim_channel,exceptions,19
raim_channel,hold_slack_ns,0.015335
raim_channel,max_delays_ns,3.80557
raim_channel,period_ns,0.8889
raim_channel,setup_slack_ns,0.043855
raim_channel,synth_cells,27847
raim_channel,timed_endpoints,77802
raim_channel,wire_length_um,338445
