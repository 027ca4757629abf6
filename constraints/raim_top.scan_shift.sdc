# Top level in scan shift

# Hold test mode and the shift enable on, so that the root mux and every partition's mux pass clk_scan
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Common constraints, with every register on clk_scan and no PHY clock
set fabric_root clk_scan
set memory_root clk_scan
set phy_selection {}
source [file join [file dirname [info script]] raim_top.common.sdc]
