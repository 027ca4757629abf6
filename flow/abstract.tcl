# Partition abstract and timing views

source flow/session.tcl
read_db $build_dir/7_place.odb
source flow/liberty.tcl
source flow/constraints.tcl

# Write the abstract once, with every layer in use blocked over the die
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
}

# Write this corner's view from placed wires, with the views' constraints and no driving cells
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_${corner_role} $build_dir/${top_module}_${corner_role}.lib
