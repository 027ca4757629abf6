# Channel partition for its timing views

# Hold the test controls off, because the views serve the top's functional timing
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop the clock mux's clk_scan gate, so that the views carry the two grades only
set_case_analysis 0 [get_pins u_clk_mux/u_gate_scan/u_icg/ENA]

# Common constraints, with both memory clocks passing the mux as themselves, because the timing model
# writer gives no arcs for a generated clock on an inner pin
set channel_selection {clk_mem_a clk_mem_a clk_mem_b clk_mem_b}
set timing_view 1
source [file join [file dirname [info script]] raim_channel.common.sdc]
