# Partition constraints in the flat top

# Pick the mode's channel source, the fabric root clock and the mux gates that the mode stops
set channel_source [dict get {ddr6400 clk_mem_a ddr4800 clk_mem_b scan_shift clk_scan} $mode]
set fabric_clock [dict get {ddr6400 clk_fab ddr4800 clk_fab scan_shift clk_scan} $mode]
set stopped_gates [dict get {ddr6400 {u_gate_b u_gate_scan} ddr4800 {u_gate_a u_gate_scan} scan_shift {u_gate_a u_gate_b}} $mode]
set source_margins {clk_mem_a 37.5 clk_mem_b 50 clk_scan 300}

# Stop the mux gates of the other sources in every copy, as the partition's mode files do
foreach prefix $prefixes {
  foreach gate $stopped_gates {
    set_case_analysis 0 [get_pins $prefix\u_clk_mux/$gate/u_icg/ENA]
  }
}

# Leave out the hold of each copy's resets, as the partition's constraints do, because each release passes a
# synchronizer there; the top's reset copies release them in step with clk_fab, but the synchronizer's stages take
# them as asynchronous
foreach prefix $prefixes {
  set_false_path -hold -through [get_pins [list ${prefix}rst_fab_n ${prefix}rst_ch_n]]
}

# Create each copy's channel clock on its mux output, as the partition's constraints do once the tree is built
set channel_clocks {}
foreach prefix $prefixes {
  set name clk_ch_[string trimright $prefix /]
  create_generated_clock -name $name -source [get_ports $channel_source] -master_clock $channel_source -combinational \
    -add [get_pins $prefix\u_clk_mux/u_out/Y]
  set_clock_uncertainty -setup [dict get $source_margins $channel_source] [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
  lappend channel_clocks $name
}

# Bound the crossing FIFOs between the fabric side and each channel clock by the shorter period, without hold,
# because each pointer crosses through a synchronizer and each word is read only behind a synchronized pointer.
# In scan shift both sides run on clk_scan, and an exception between the two would also catch the DFI and scan
# ports, which count from clk_scan, so the crossings are then timed as paths of one clock
set fabric_period [get_property [get_clocks $fabric_clock] period]
set channel_period [get_property [get_clocks $channel_source] period]
set crossing_bound [expr {min($fabric_period, $channel_period)}]
if {$fabric_clock ne $channel_source} {
  foreach name $channel_clocks {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $fabric_clock] -to [get_clocks $name]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $name] -to [get_clocks $fabric_clock]
    set_false_path -hold -from [get_clocks $fabric_clock] -to [get_clocks $name]
    set_false_path -hold -from [get_clocks $name] -to [get_clocks $fabric_clock]
  }
}

# Bound the mux handshake between the sources, and from each channel clock to the other sources, likewise
set mux_sources {clk_mem_a clk_mem_b clk_scan}
set handshakes {}
foreach from $mux_sources {
  foreach to $mux_sources {
    if {$from ne $to} { lappend handshakes $from $to }
  }
}
foreach name $channel_clocks {
  foreach to $mux_sources {
    if {$to ne $channel_source} { lappend handshakes $name $to }
  }
}
foreach {from to} $handshakes {
  set from_period [get_property [get_clocks $from] period]
  set to_period [get_property [get_clocks $to] period]
  set_max_delay [expr {min($from_period, $to_period)}] -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
puts "timing: [llength $channel_clocks] channel clocks on $channel_source, crossings to $fabric_clock\
  [expr {$fabric_clock ne $channel_source ? "bounded at $crossing_bound ps" : "timed as one clock"}]"
