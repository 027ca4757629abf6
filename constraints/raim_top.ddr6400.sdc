# Top level in DDR5-6400

# Hold the test controls off, so that the root mux passes clk_fab
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop clk_mem_b at the top, because every partition's mux passes clk_mem_a in this mode and the partitions'
# timing views carry the arcs of both grades
set_case_analysis 0 [get_ports clk_mem_b]

# Common constraints, with the PHY and every partition on grade A
set fabric_root clk_fab
set memory_root clk_mem_a
set phy_selection {clk_phy_a clk_mem_a}
source [file join [file dirname [info script]] raim_top.common.sdc]
