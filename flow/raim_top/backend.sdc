# Top level for the clock tree and routing

# Pass clk_fab at the root mux and leave scan_en free, so that one session repairs the functional and the shift
# paths on the fabric tree; scan shift runs on the same tree behind the mux, so its hold matches
set_case_analysis 0 [get_ports test_mode]

# Stop clk_mem_b at the top, because the partitions' views carry the arcs of both grades and the DFI ports are
# timed against the PHY clock of grade A
set_case_analysis 0 [get_ports clk_mem_b]

# Common constraints with the PHY and every partition on grade A
set fabric_root clk_fab
set memory_root clk_mem_a
set phy_selection {clk_phy_a clk_mem_a}
source constraints/raim_top.common.sdc
