# Top level in scan shift

# Hold test mode and the shift enable on, so that the root mux and every partition's mux pass clk_scan
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Stop both memory clocks at the top, because every partition's mux passes clk_scan in this mode and the
# partitions' timing views carry the arcs of the two grades only
set_case_analysis 0 [get_ports clk_mem_a]
set_case_analysis 0 [get_ports clk_mem_b]

# Common constraints, with every register on clk_scan and no PHY clock
set fabric_root clk_scan
set memory_root clk_scan
set phy_selection {}
source [file join [file dirname [info script]] raim_top.common.sdc]
