# Top level for its timing views

# Hold the test controls off, because the views serve the chip's functional timing
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave the ports without driving cells, because the model writer counts a port's driver into every arc
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}

# Common constraints, with both memory clocks passing to the partitions, so that the views carry both grades
set fabric_root clk_fab
set memory_root clk_mem_a
set phy_selection {clk_phy_a clk_mem_a}
source constraints/raim_top.common.sdc

rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell
