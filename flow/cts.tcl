# Clock tree

source flow/session.tcl
source flow/$level/backend.tcl
read_db $build_dir/7_place.odb
source flow/$level/corners.tcl
source flow/constraints.tcl
source flow/$level/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the fabric and channel trees from inverter pairs
clock_tree_synthesis -buf_list $clock_inverters \
  -max_skew $clock_max_skew -max_slew $clock_slew -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size \
  -apply_ndr $clock_rule
write_db $build_dir/8_cts_tree.odb

# Order the chains by clock branch, now that the tree's leaves are known
source flow/$level/scan_reorder.tcl
reorder_scan_chains $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt

# Read the constraints again with the tree built, which creates the channel clocks on the mux and moves the port
# budgets to the registers' mean arrival
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# Estimate the clock wires on their layer again, since the kit's wire values came back with the constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Even out the trees by the timer, derates and both corners included
repair_clock_tree -max_skew $clock_max_skew -rounds 4

# Repair setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build_dir/8_cts.odb
stage_report 8_cts
