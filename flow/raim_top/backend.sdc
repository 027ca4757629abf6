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

# One source latency serves both corners in this session, so the PHY clock keeps the slow corner's 520 ps at the
# fast corner too, where the partitions' DFI registers are clocked about 155 ps sooner. The outputs that count from
# it, the DFI outputs and the memory-side scan outputs, would then read about 155 ps short of hold at the fast
# corner and take needless hold buffers (global route then added 14,929, and 12,317 without these paths). Their
# hold is left to sign-off's timing, which times each corner alone with that corner's latency
set phy_timed_outputs [get_ports -filter "direction == output" dfi_*]
foreach chain $memory_chains {
  lappend phy_timed_outputs [get_ports "scan_out\[$chain\]"]
}
set_false_path -hold -to $phy_timed_outputs
