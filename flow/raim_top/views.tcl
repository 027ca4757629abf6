# Routed top level abstract and timing views

source flow/session.tcl
read_db $build_dir/final.odb
source flow/liberty.tcl

# Read the extracted wires before the constraints, whose port budgets count from the registers' mean clock arrival
read_spef $build_dir/final.spef
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
file mkdir $build_dir/views

# Write the abstract once, with every layer in use blocked over the die
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top_module.lef
}

# Write this corner's view
write_timing_model -library_name ${top_module}_${corner_role} $build_dir/views/${top_module}_${corner_role}.lib
