# Channel partition for the clock tree and routing

# Stop the clock mux's clk_scan gate and leave the test controls free, so that one session repairs both grades and
# the scan shift paths; scan shift runs on the same tree behind the mux, so its hold matches the grades'
set_case_analysis 0 [get_pins u_clk_mux/u_gate_scan/u_icg/ENA]

# Common constraints on clk_ch_a and clk_ch_b, which the common file declares physically exclusive
set channel_selection {clk_ch_a clk_mem_a clk_ch_b clk_mem_b}
source constraints/raim_channel.common.sdc
