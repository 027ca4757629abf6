# Channel partition in DDR5-6400

# Hold the test controls off, because the partition runs its functional clocks in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop the clock mux's clk_mem_b and clk_scan gates, so that only clk_mem_a reaches the memory side
set_case_analysis 0 [get_pins u_clk_mux/u_gate_b/u_icg/ENA]
set_case_analysis 0 [get_pins u_clk_mux/u_gate_scan/u_icg/ENA]

# Common constraints on clk_ch_a
set channel_selection {clk_ch_a clk_mem_a}
source [file join [file dirname [info script]] raim_channel.common.sdc]
