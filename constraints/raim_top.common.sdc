# Top-level constraints

# Fabric clock
create_clock -name clk_fab -period 888.9 [get_ports clk_fab]
set_clock_uncertainty -setup 26.67 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Memory clocks
create_clock -name clk_mem_a -period 1250 [get_ports clk_mem_a]
create_clock -name clk_mem_b -period 1666.67 [get_ports clk_mem_b]
set_clock_uncertainty -setup 37.5 [get_clocks clk_mem_a]
set_clock_uncertainty -setup 50 [get_clocks clk_mem_b]
set_clock_uncertainty -hold 8 [get_clocks {clk_mem_a clk_mem_b}]

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# PHY clock, from the mode's phy_selection of virtual clock and source
set periods {clk_fab 888.9 clk_mem_a 1250 clk_mem_b 1666.67 clk_scan 10000}
set margins {clk_mem_a 37.5 clk_mem_b 50}
foreach {name source} $phy_selection {
  create_clock -name $name -period [dict get $periods $source]
  set_clock_uncertainty -setup [dict get $margins $source] [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]

  # Estimate the mean arrival at the partitions' DFI registers at the corner being timed, as flat timing measured it
  # on the routed top (route-top-24: 583.3 ps late and 459.6 ps early at the slow corner, 407.6 and 322.7 ps at the
  # fast one), midway between the late and the early mean, and midway between the two corners at the typical one.
  # A session with several corners loaded gets the slow estimate, since one source latency serves every corner
  # there; the flat-timing check sets each corner's measured means instead
  set dfi_arrivals {slow 520 typical 445 fast 365}
  set dfi_role slow
  if {[info exists ::SIGNOFF_ROLE] && [dict exists $dfi_arrivals $::SIGNOFF_ROLE]} {
    set dfi_role $::SIGNOFF_ROLE
  } elseif {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $dfi_arrivals $::env(SIGNOFF_ROLE)]} {
    set dfi_role $::env(SIGNOFF_ROLE)
  }
  set dfi_arrival [dict get $dfi_arrivals $dfi_role]
  set_clock_latency -source $dfi_arrival [get_clocks $name]
  dict set periods $name [dict get $periods $source]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, because their view is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Resets
set resets [get_ports {rst_fab_n rst_ch_n*}]

# Bound the asynchronous resets by one fabric cycle, so that an assertion reaches every clear within a cycle of
# the fastest clock, and leave out their hold, because each release passes a synchronizer
set_max_delay 888.9 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fabric_side [at_mean_arrival $fabric_root]

# Fabric port
set_input_delay {*}$fabric_side -max 355 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$fabric_side -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$fabric_side -max 400 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$fabric_side -min 0 [get_ports -filter "direction == output" fab_*]

# DFI, against the PHY clock
set dfi_side [expr {[llength $phy_selection] ? [list -clock [lindex $phy_selection 0]] : $fabric_side}]
set_input_delay {*}$dfi_side -max 500 [get_ports -filter "direction == input" dfi_*]
set_input_delay {*}$dfi_side -min 0 [get_ports -filter "direction == input" dfi_*]
set_output_delay {*}$dfi_side -max 560 [get_ports -filter "direction == output" dfi_*]
set_output_delay {*}$dfi_side -min 0 [get_ports -filter "direction == output" dfi_*]

# Scan chains 0 to 3 of the top, then four of each partition: two on its memory side and two on its fabric side
set scan_fraction 0.3
set memory_side [at_mean_arrival $memory_root]

# In the functional modes the top has no register on the memory clock, so its memory-side chains count from the
# PHY clock, whose latency is the mean arrival at the partitions' memory-side registers, and not from the bare
# clock port, which put their hold some 600 ps short of the registers' clock
if {[llength $phy_selection]} {
  set memory_side [list -clock [lindex $phy_selection 0]]
}
set fabric_chains {0 1 2 3}
set memory_chains {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend memory_chains [expr {4 + 4 * $channel}] [expr {5 + 4 * $channel}]
  lappend fabric_chains [expr {6 + 4 * $channel}] [expr {7 + 4 * $channel}]
}
foreach {side root chains} [list $fabric_side $fabric_root $fabric_chains $memory_side $memory_root $memory_chains] {
  set scan_in [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
  set scan_out [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
  set_input_delay {*}$side -max [expr {$scan_fraction * [dict get $periods $root]}] $scan_in
  set_input_delay {*}$side -min 0 $scan_in
  set_output_delay {*}$side -max [expr {$scan_fraction * [dict get $periods $root]}] $scan_out
  set_output_delay {*}$side -min 0 $scan_out
}
