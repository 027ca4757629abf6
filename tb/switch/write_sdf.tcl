# Routed partition delays at the slow corner

source flow/session.tcl
set corner SS
source flow/liberty.tcl
set sdf_file $::env(SDF_FILE)

# Read the routed layout and its extracted wires
puts "switch sdf: reading the routed layout"
read_db $build_dir/final.odb
puts "switch sdf: reading the parasitics"
read_spef $build_dir/final.spef

# Clock every clock port, and drive and load the ports as the constraints do
# No mode's case analysis is applied, so that the arcs of every mux input get their delays.
create_clock -name clk_fab -period 888.9 [get_ports clk_fab]
create_clock -name clk_mem_a -period 1250 [get_ports clk_mem_a]
create_clock -name clk_mem_b -period 1666.67 [get_ports clk_mem_b]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_groups -asynchronous -group clk_fab -group clk_mem_a -group clk_mem_b -group clk_scan
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Write every cell arc and wire, with '.' between the levels of the flattened names
# Work out the arcs from sets and clears too, which the timer leaves out of its own paths, so that the resets
# of the simulation take real time.
puts "switch sdf: writing $sdf_file"
write_sdf -divider . -digits 3 -compute_unused_arcs $sdf_file
puts "switch sdf: done"
