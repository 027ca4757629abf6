# Clock tree check

source scripts/timing_session.tcl

# Limits, in ps
set fabric_insertion_limit 595
set fabric_skew_limit 100
set channel_insertion_limit 700
set channel_skew_limit 80
set duty_distortion_limit 15
set pulse_width_limit 600
set failures 0

proc verdict {name value limit kind detail} {
  set ok [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  puts [format "clock_check: %-34s %8.1f ps  limit %s %-5s %s  %s" $name $value [expr {$kind eq "max" ? "<=" : ">="}] $limit \
    [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Walk the clock network from a net to the clock pins of registers and macros, through buffers, inverters,
# clock gates and muxes, across the partitions' boundaries
proc clock_sinks {root} {
  set sinks {}
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load] || [dict exists $seen $pin]} { continue }
      dict set seen $pin 1
      set instance [$pin instance]
      if {[$instance liberty_cell] eq "NULL"} { continue }
      if {![get_property $instance is_clock_gate]} {
        if {[get_property $pin is_register_clock] || [get_property $instance is_memory]} {
          lappend sinks $pin
          continue
        }
        if {[llength [get_pins -quiet -of_objects $instance -filter is_register_clock]]} {
          # Leave a register that takes the clock as data, which is no sink of the tree
          incr ::clock_as_data
          continue
        }
      }
      set outputs [$instance pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[get_property $output direction] eq "output" && [$output net] ne "NULL"} { lappend nets [$output net] }
      }
      $outputs finish
    }
    $pins finish
  }
  return $sinks
}
set clock_as_data 0

# Read a sink's rise and fall latency from its clock's edges, late and early
proc sink_latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return [dict create fault "reached by [llength $clocks] clocks"]
  }
  set clock [lindex $clocks 0]

  # Scale the waveform, which the timer keeps in seconds, to the period's unit
  set period [get_property $clock period]
  lassign [lmap edge [$clock waveform] { expr {$edge * $period / [$clock period]} }] rise_edge fall_edge
  set result [dict create clock [get_name $clock] period $period high [expr {$fall_edge - $rise_edge}]]
  foreach side {max min} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
      return [dict create fault "without a $side arrival of both edges"]
    }
    # Take the pin's fall for the source's rise behind an odd number of inversions
    if {$fall < $rise} { lassign [list $fall $rise] rise fall }
    dict set result rise_$side [expr {$rise - $rise_edge}]
    dict set result fall_$side [expr {$fall - $fall_edge}]
  }
  return $result
}

# Measure insertion, skew, duty-cycle distortion and pulse width over one group of sinks
proc measure {group sinks channel} {
  global corner mode
  if {[llength $sinks] == 0} {
    puts "clock_check: FAIL: no sinks in $group"
    incr ::failures
    return
  }
  set latest -1e9
  set earliest 1e9
  set earliest_early 1e9
  set distortion 0.0
  set narrowest 1e9
  set faults 0
  foreach pin $sinks {
    set figures [sink_latency $pin]
    if {[dict exists $figures fault]} {
      if {[incr faults] <= 5} { puts "clock_check: FAIL: [get_full_name $pin] [dict get $figures fault]" }
      continue
    }
    set clock [dict get $figures clock]
    if {[dict get $figures rise_max] > $latest} { set latest [dict get $figures rise_max]; set latest_pin $pin }
    if {[dict get $figures rise_max] < $earliest} { set earliest [dict get $figures rise_max]; set earliest_pin $pin }
    set earliest_early [expr {min($earliest_early, [dict get $figures rise_min])}]
    foreach side {max min} {
      set difference [expr {[dict get $figures fall_$side] - [dict get $figures rise_$side]}]
      if {abs($difference) > abs($distortion)} { set distortion $difference; set distortion_pin $pin }
      set high [expr {[dict get $figures high] + $difference}]
      set low [expr {[dict get $figures period] - $high}]
      if {min($high, $low) < $narrowest} { set narrowest [expr {min($high, $low)}]; set narrow_pin $pin }
    }
  }
  if {$faults} {
    puts "clock_check: FAIL: $group: $faults of [llength $sinks] sinks without one clock's arrival"
    incr ::failures
    if {$faults == [llength $sinks]} { return }
  }
  puts "clock_check: $group: [llength $sinks] sinks on $clock"
  puts [format "clock_check: %s: late arrivals %.1f to %.1f ps, earliest early arrival %.1f ps" $group $earliest $latest \
    $earliest_early]
  if {$channel} {
    verdict "$group insertion" $latest $::channel_insertion_limit max "at [get_full_name $latest_pin]"
    verdict "$group skew" [expr {$latest - $earliest}] $::channel_skew_limit max "earliest [get_full_name $earliest_pin]"
    if {$corner eq "SS" && $mode ne "scan_shift"} {
      verdict "$group duty-cycle distortion" [expr {abs($distortion)}] $::duty_distortion_limit max \
        [format "fall %+.1f ps against rise at %s" $distortion [get_full_name $distortion_pin]]
    }
    verdict "$group pulse width" $narrowest $::pulse_width_limit min "at [get_full_name $narrow_pin]"
  } else {
    verdict "$group insertion" $latest $::fabric_insertion_limit max "at [get_full_name $latest_pin]"
    verdict "$group skew" [expr {$latest - $earliest}] $::fabric_skew_limit max "earliest [get_full_name $earliest_pin]"
  }
}

# Free the shift enable, because the timer passes no rising edge through a clock gate whose test enable is held at 1
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_check: scan_en left free, so that the clock gates pass both edges"
}

# Fabric tree, block-wide from the clk_fab port, or from clk_scan through the top's root mux in scan shift
puts "clock_check: tracing the trees"
if {$level ne $partition && $mode eq "scan_shift"} {
  # Start behind the root mux, because clk_scan also reaches every partition's clock mux
  set fabric_root [get_nets -of_objects [get_pins u_fab_clk_mux/u_mux/Y]]
} else {
  set fabric_root [get_nets clk_fab]
}
measure "fabric tree" [clock_sinks $fabric_root] 0

# Channel tree of each partition, from the memory clock or clk_scan port through its mux
foreach prefix $prefixes {
  set mux_output [get_pins $prefix\u_clk_mux/u_out/Y]
  set group [string trimleft "[string trimright $prefix /] channel tree"]
  measure $group [clock_sinks [get_nets -of_objects $mux_output]] 1

  # Show how much of the distortion the mux output already carries
  set figures [sink_latency $mux_output]
  if {![dict exists $figures fault]} {
    puts [format "clock_check: %s: at the mux output, fall %+.1f ps against rise, late" $group \
      [expr {[dict get $figures fall_max] - [dict get $figures rise_max]}]]
  }
}
if {$clock_as_data} {
  puts "clock_check: $clock_as_data register inputs other than clock pins take a clock net and are left out"
}

puts "clock_check: $level $mode $corner: $failures over the limits"
if {$failures} {
  puts "clock_check: FAIL"
  exit 1
}
puts "clock_check: PASS"
