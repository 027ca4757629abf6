# Routed partition delays at the slow corner

source flow/session.tcl
set corner SS
source flow/liberty.tcl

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
set sdf_file $::env(SDF_FILE)
puts "switch sdf: writing $sdf_file"
write_sdf -divider . -digits 3 -compute_unused_arcs $sdf_file

# Find the channel clock's sinks, the register clock pins that both memory clocks reach through the mux
set sinks_b {}
foreach pin [all_registers -clock clk_mem_b -clock_pins] {
  dict set sinks_b [get_full_name $pin] 1
}
set sinks {}
foreach pin [all_registers -clock clk_mem_a -clock_pins] {
  if {[dict exists $sinks_b [get_full_name $pin]]} {
    lappend sinks $pin
  }
}

# List one sink of each clock net that reaches them, the first by name, so that every leaf of the tree is watched
set leaves {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sinks] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaves $net]} {
    dict set leaves $net "[get_full_name $pin] $net"
  }
}
set stream [open $::env(SINKS_FILE) w]
puts $stream [join [dict values $leaves] \n]
close $stream
puts "switch sdf: [llength $sinks] channel clock sinks on [dict size $leaves] clock nets, one sink of each listed in $::env(SINKS_FILE)"
puts "switch sdf: done"
