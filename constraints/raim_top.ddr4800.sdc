# Top level in DDR5-4800

# Hold the test controls off, so that the root mux passes clk_fab
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop clk_mem_a at the top, because every partition's mux passes clk_mem_b in this mode and the partitions'
# timing views carry the arcs of both grades
set_case_analysis 0 [get_ports clk_mem_a]

# Common constraints, with the PHY and every partition on grade B
set fabric_root clk_fab
set memory_root clk_mem_b
set phy_selection {clk_phy_b clk_mem_b}
source [file join [file dirname [info script]] raim_top.common.sdc]
