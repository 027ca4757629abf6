# Channel partition constraints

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

# Channel clock, from the mode's channel_selection of generated clock and source
set channel_periods {clk_mem_a 1250 clk_mem_b 1666.67 clk_scan 10000}
set channel_margins {clk_mem_a 37.5 clk_mem_b 50 clk_scan 300}
set channel_sources {}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
foreach {name source} $channel_selection {
  if {$tree_built && $name ne $source} {
    # Create the channel clock on the mux's output cell once the tree is built, because the tree builder stops
    # where two generated clocks share an inner pin
    create_generated_clock -name $name -source [get_ports $source] -master_clock $source -combinational -add \
      [get_pins u_clk_mux/u_out/Y]
    set_clock_uncertainty -setup [dict get $channel_margins $source] [get_clocks $name]
    set_clock_uncertainty -hold 8 [get_clocks $name]
    dict set channel_sources $name $source
  } else {
    # Let the source clock itself pass the mux until the tree is built
    dict set channel_sources $source $source
  }
}
set channel_clocks [dict keys $channel_sources]
set generated [lmap name $channel_clocks { expr {$name eq [dict get $channel_sources $name] ? [continue] : $name} }]
if {[llength $generated] > 1} {
  set groups {}
  foreach name $generated {
    lappend groups -group $name
  }

  # Declare the mux's generated clocks physically exclusive, because the mux passes exactly one of them at a time
  set_clock_groups -physically_exclusive {*}$groups
}

# Hold every channel clock pulse to 600 ps high and low, because clk_mem_a's 625 ps high phase leaves only 25 ps
# of duty-cycle distortion for the trunk, the mux and the tree
set_min_pulse_width -high 600 [get_clocks $channel_clocks]
set_min_pulse_width -low 600 [get_clocks $channel_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The DFI outputs also drive the top's wires to its ports, about 23 fF beside the ports' 10 fF, which took 48 of
# them over the slew limit at SS in the top's sign-off (route-top-39)
set_load 35 [get_ports -filter "direction == output" dfi_*]
if {![info exists timing_view]} {
  # Drive the clock ports too, but not for the timing views, whose writer counts that driver into every arc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fab clk_mem_a clk_mem_b clk_scan}]
}

# Asynchronous crossings
set periods [dict merge {clk_fab 888.9} $channel_periods]
foreach channel $channel_clocks {
  dict set periods $channel [dict get $channel_periods [dict get $channel_sources $channel]]
}
set fifo_crossings {}
foreach channel $channel_clocks {
  lappend fifo_crossings clk_fab $channel $channel clk_fab
}
set mux_crossings {}
foreach from {clk_mem_a clk_mem_b clk_scan} {
  foreach to {clk_mem_a clk_mem_b clk_scan} {
    if {$from ne $to} {
      lappend mux_crossings $from $to
    }
  }
}
foreach channel $channel_clocks {
  foreach to {clk_mem_a clk_mem_b} {
    if {$to ne [dict get $channel_sources $channel] && $channel ne [dict get $channel_sources $channel]} {
      lappend mux_crossings $channel $to
    }
  }
}

# Bound the crossing FIFOs' Gray pointers, words and flags by the shorter period of the two clocks, so that a
# pointer's bits arrive within one cycle of either side and a word settles before its pointer is seen
foreach {from to} $fifo_crossings {
  set_max_delay [expr {min([dict get $periods $from], [dict get $periods $to])}] -ignore_clock_latency \
    -from [get_clocks $from] -to [get_clocks $to]
}

# Bound the clock mux's handshake likewise, so that each source's enable, and the grade select from the channel
# clock, reach the synchronizers of the other sources within a cycle of the faster clock
foreach {from to} $mux_crossings {
  set_max_delay [expr {min([dict get $periods $from], [dict get $periods $to])}] -ignore_clock_latency \
    -from [get_clocks $from] -to [get_clocks $to]
}

# Leave out the hold checks of every crossing, since each one ends in a synchronizer or a word that a
# synchronized pointer guards
foreach {from to} [concat $fifo_crossings $mux_crossings] {
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Resets
set resets [get_ports {rst_fab_n rst_ch_n}]

# Bound the asynchronous resets by one fabric cycle, so that an assertion reaches every clear of the partition
# within a cycle of the fastest clock, and leave out their hold, because each release passes a synchronizer
set_max_delay 888.9 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fabric_side [at_mean_arrival clk_fab]

# Fabric side, registered on both sides. The top's wires to the far partitions run up to 500 um, so the top takes
# the larger share of the cycle; its registers' clock-to-output and first repeater give every input 40 ps past the
# mean arrival, which the top's own hold repair provides where a path is shorter
set_input_delay {*}$fabric_side -max 600 [get_ports -filter "direction == input" ch_*]

# The write data come from the top's copies of the write halves, whose paths to the far partitions have the least
# room, so the partition keeps 40 ps more of the cycle for them
set_input_delay {*}$fabric_side -max 640 [get_ports ch_wr_data*]
set_input_delay {*}$fabric_side -min 40 [get_ports -filter "direction == input" ch_*]
set_output_delay {*}$fabric_side -max 560 [get_ports -filter "direction == output" ch_*]
set_output_delay {*}$fabric_side -min 0 [get_ports -filter "direction == output" ch_*]

# DFI
# Hold the DFI outputs 70 ps past this partition's mean arrival and the DFI inputs 50 ps before it, because the top
# times both against a virtual clock at the mean arrival over every partition's DFI registers, without common-path
# credit: the 5% derates part the two by about 40 ps on the 400 ps path to the registers at FF, and the partitions'
# trees reach their registers up to 30 ps apart at the top. With 40 ps and 0 ps, flat timing missed hold by 22.5 ps
# on the outputs and by 30.3 ps on the inputs at FF in ddr4800 (checks-5)
set dfi_output_hold -70
set dfi_input_hold -50
set add {}
foreach channel $channel_clocks {
  set memory_side [at_mean_arrival $channel]
  set_input_delay {*}$memory_side -max 500 {*}$add [get_ports -filter "direction == input" dfi_*]
  set_input_delay {*}$memory_side -min $dfi_input_hold {*}$add [get_ports -filter "direction == input" dfi_*]
  set_output_delay {*}$memory_side -max 560 {*}$add [get_ports -filter "direction == output" dfi_*]
  set_output_delay {*}$memory_side -min $dfi_output_hold {*}$add [get_ports -filter "direction == output" dfi_*]
  set add -add_delay
}

# Scan chains 0 and 1 on the memory side, 2 and 3 on the fabric side, each against the clock that shifts it. Hold
# the scan inputs 50 ps before the mean arrival, because the top's scan ports reach the partitions through a buffer
# and a short wire, and with 0 ps scan_in[11] missed hold into u_ch1 by 34.1 ps at FF in scan_shift (signoff-top-7)
set scan_fraction 0.3
set scan_input_hold -50
set_input_delay {*}$fabric_side -max [expr {$scan_fraction * 888.9}] [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$fabric_side -min $scan_input_hold [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$fabric_side -max [expr {$scan_fraction * 888.9}] [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$fabric_side -min 0 [get_ports {scan_out[2] scan_out[3]}]
set add {}
foreach channel $channel_clocks {
  set memory_side [at_mean_arrival $channel]
  set period [dict get $channel_periods [dict get $channel_sources $channel]]
  set_input_delay {*}$memory_side -max [expr {$scan_fraction * $period}] {*}$add [get_ports {scan_in[0] scan_in[1]}]
  set_input_delay {*}$memory_side -min $scan_input_hold {*}$add [get_ports {scan_in[0] scan_in[1]}]
  set_output_delay {*}$memory_side -max [expr {$scan_fraction * $period}] {*}$add [get_ports {scan_out[0] scan_out[1]}]
  set_output_delay {*}$memory_side -min 0 {*}$add [get_ports {scan_out[0] scan_out[1]}]
  set add -add_delay
}
