# Channel partition in scan shift

# Hold test mode and the shift enable on, because this mode times the chains as they shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Stop the clock mux's memory clock gates, so that only clk_scan reaches the memory side
set_case_analysis 0 [get_pins u_clk_mux/u_gate_a/u_icg/ENA]
set_case_analysis 0 [get_pins u_clk_mux/u_gate_b/u_icg/ENA]

# Common constraints on clk_ch_scan
set channel_selection {clk_ch_scan clk_scan}
source [file join [file dirname [info script]] raim_channel.common.sdc]
