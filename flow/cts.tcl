# Clock tree

source flow/session.tcl
source flow/clock_steps.tcl

# Stage defaults, which a level's back-end settings may change
set macro_clock_pins {}
set clock_tree_options {}
set late_branch_tolerance {}
set balanced_block_pins {}
set twin_clock_trees {}
set block_clock_pins {}
set macro_own_leaves 0
set block_trunk {}
set register_tree_delay {}
set balanced_macro_clocks {}
set lagged_block_pins {}
set setup_repair_options {}
source flow/$level/backend.tcl
if {![info exists cts_setup_margin]} { set cts_setup_margin $setup_margin }

read_db $build_dir/7_place.odb
source flow/$level/corners.tcl
source flow/constraints.tcl
source flow/$level/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Detach the macros' clock pins, and take the estimated latency off virtual clocks, which the tree builder would
# otherwise wait for by delaying the trees that reach the same ports; the constraints are read again after the tree
set detached [detach_clock_pins $macro_clock_pins]
set detached_blocks [detach_clock_pins $block_clock_pins]
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] == 0} { set_clock_latency -source 0 $clock }
}

# Build the trees from inverter pairs and hang the macros on them
clock_tree_synthesis -buf_list $clock_inverters \
  -max_skew $clock_max_skew -max_slew $clock_slew -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_cluster_size \
  -apply_ndr $clock_rule {*}$clock_tree_options
attach_clock_pins $detached $macro_own_leaves
if {[llength $detached_blocks]} { build_block_trunk $detached_blocks {*}$block_trunk }

# Read the constraints again with the tree built, which creates the channel clocks on the mux and moves the port
# budgets to the registers' mean arrival
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# Estimate the clock wires on their layer again, since the kit's wire values came back with the constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build twin trees, bring late branches forward, even out the trunks to the blocks' clock pins, delay the register
# tree to the blocks' registers, delay the named blocks' clock pins, and even out the macros' clock pins
foreach {source target} $twin_clock_trees { twin_clock_tree $source $target }
if {$late_branch_tolerance ne ""} { advance_late_branches ICG* $late_branch_tolerance }
if {[llength $balanced_block_pins]} { balance_block_pins {*}$balanced_block_pins }
if {[llength $detached_blocks]} {
  set block_master [lindex $block_clock_pins 0]
  lassign $register_tree_delay delay_inverter delay_spacing late_derate
  delay_register_tree $detached_blocks $delay_inverter $delay_spacing $build_root/$block_master/views/${block_master}_slow.lib \
    [dict get $block_clock_pins $block_master] $late_derate
}
if {[llength $lagged_block_pins]} { lag_block_pins {*}$lagged_block_pins }
if {[llength $balanced_macro_clocks]} { balance_macro_clocks $macro_clock_pins {*}$balanced_macro_clocks }
write_db $build_dir/8_cts_tree.odb

# Order the chains by clock branch, now that the tree's leaves are known
source flow/$level/scan_reorder.tcl
reorder_scan_chains $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt

# Even out the trees by the timer, derates and both corners included
repair_clock_tree -max_skew $clock_max_skew -rounds 4

# Repair setup at the slow corner and hold at both, then legalize
if {![info exists design_repair_options]} { set design_repair_options {} }
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build_dir/8_cts.odb
stage_report 8_cts
