# Flat timing of the top

source scripts/timing_session.tcl
if {$level eq $partition} {
  puts "flat_timing: FAIL: the partition has no hierarchy to time flat"
  exit 1
}
set failures 0
set second 1e12

proc verdict {name slack count detail} {
  set ok [expr {$slack >= 0}]
  puts [format "flat_timing: %-24s %9.1f ps  %6d violating  %s  %s" $name $slack $count [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Name the worst path of a search by its ends
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
  }
  return $worst
}
proc path_ends {path} {
  if {$path eq ""} { return "no path" }
  return "from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Find the DFI registers inside the partitions, behind the top's DFI ports
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_clock_pins {}
foreach pin [get_fanin -to $dfi_outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} { lappend dfi_clock_pins $pin }
}
foreach pin [get_fanout -from $dfi_inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} { continue }
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter is_register_clock] { lappend dfi_clock_pins $clock_pin }
}
set dfi_clock_pins [lsort -unique $dfi_clock_pins]
puts "flat_timing: [llength $dfi_clock_pins] DFI registers"

# Set each PHY clock's latency to the mean arrival at the DFI registers, late for setup and early for hold, in
# place of the constraints' estimate
foreach phy_clock [get_clocks -quiet clk_phy_*] {
  set late 0.0
  set early 0.0
  set registers 0
  foreach pin $dfi_clock_pins {
    set rise_late [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    if {abs($rise_late) > 1e6 || abs($rise_early) > 1e6} { continue }
    set late [expr {$late + $rise_late}]
    set early [expr {$early + $rise_early}]
    incr registers
  }
  if {$registers == 0} {
    puts "flat_timing: FAIL: no DFI register has a clock arrival for [get_name $phy_clock]"
    exit 1
  }
  set late [expr {$late / $registers}]
  set early [expr {$early / $registers}]
  set_clock_latency -source -max $late $phy_clock
  set_clock_latency -source -min $early $phy_clock
  puts [format "flat_timing: %s latency from the mean arrival at %d DFI registers: %.1f ps late, %.1f ps early, in place of the constraints' estimate" \
    [get_name $phy_clock] $registers $late $early]
}

# Time setup and hold over the whole block
puts "flat_timing: timing $mode at $corner"
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * $second}]
  set count [sta::endpoint_violation_count $side]
  verdict $check $worst $count [path_ends [worst_path [find_timing_paths -path_delay $side -group_path_count 1]]]
}

# Time the top's DFI budgets, now counted from the partitions' own DFI registers
foreach {name ports direction} [list outputs $dfi_outputs -to inputs $dfi_inputs -from] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths $direction $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set worst [worst_path $paths]
    if {$worst eq ""} {
      puts "flat_timing: FAIL: no timed path $direction the DFI $name"
      incr failures
      continue
    }
    set count 0
    foreach path $paths {
      if {[$path slack] < 0} { incr count }
    }
    verdict "DFI $name $check" [expr {[$worst slack] * $second}] $count [path_ends $worst]
  }
}

# Say which figures rest on estimates
if {$top_stage ne "final"} {
  puts "flat_timing: estimate: the top is placed, not routed, so every path that crosses the top's wires rests on wires\
    estimated from placement, with every clock ideal; paths inside a partition use its extracted wires, and its own tree is left out"
}
puts "flat_timing: $level $mode $corner: $failures failed"
if {$failures} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
