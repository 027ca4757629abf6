# Global placement

source flow/session.tcl
read_db $build_dir/5_scan_swap.odb
source flow/liberty.tcl
source flow/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the utilization at the start of placement, over the core less the partitions
proc utilization {block blocks} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      set box [$inst getBBox]
      set free [expr {$free - double([$box getDX]) * [$box getDY]}]
      set area [expr {$area - double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {$area / $free}]
}
set start_utilization [utilization $block $hardened_blocks]
puts [format "place: utilization at the start %.1f%%" [expr {100 * $start_utilization}]]

# Hold every cell but the corridor's bus stage to the core slot while the cells are spread, where the floorplan drew
# the slot, so that the slot's logic cannot spill into the rows and tracks of the channel buses
proc hold_to_slot {block region} {
  set held 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} { continue }
    if {[regexp $::corridor_cells [$inst getName]]} { continue }
    $region addInst $inst
    incr held
  }
  puts "place: $held more cells held to the core slot"
}
set slot_region [$block findRegion core_slot]
if {$slot_region ne "NULL"} { hold_to_slot $block $slot_region }

# Measure the slot's own utilization at the start: its cells over its rows less the SRAMs, their halos and the taps,
# and less what a blockage with a density limit keeps free
if {$slot_region ne "NULL"} {
  set slot_box [lindex [$slot_region getBoundaries] 0]
  set room [expr {double([$slot_box getDX]) * [$slot_box getDY]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kept [expr {[$blockage getMaxDensity] > 0 ? 1.0 - [$blockage getMaxDensity] / 100.0 : 1.0}]
    if {[$box xMin] >= [$slot_box xMin] && [$box xMax] <= [$slot_box xMax]} {
      set room [expr {$room - $kept * double([$box getDX]) * [$box getDY]}]
    }
  }
  set slot_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getRegion] eq $slot_region} {
      set slot_cells [expr {$slot_cells + $area}]
    } elseif {[$inst isFixed] && [lindex [$inst getLocation] 0] >= [$slot_box xMin] && [lindex [$inst getLocation] 0] < [$slot_box xMax]} {
      set room [expr {$room - $area}]
    }
  }
  set slot_utilization [expr {$slot_cells / $room}]
  puts [format "place: slot utilization at the start %.1f%%" [expr {100 * $slot_utilization}]]
}

# Place for wire length, to stitch the chains by location
global_placement -density $place_density
source flow/scan_stitch.tcl
write_db $build_dir/6_scan_stitch.odb

# Leave unbuffered the ports wired straight to a partition pin, whose buffer would have to stand beside the
# partition and draw every such wire along the die's edge to it, except those that a level names for buffers
if {![info exists buffered_feedthroughs]} { set buffered_feedthroughs {} }
set feedthroughs 0
foreach bterm [$block getBTerms] {
  if {$buffered_feedthroughs ne "" && [regexp $buffered_feedthroughs [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  if {[[[[lindex [$net getITerms] 0] getInst] getMaster] getName] in $hardened_blocks} {
    $net setDoNotTouch 1
    incr feedthroughs
  }
}
puts "place: $feedthroughs ports wired straight to partition pins, left unbuffered"

# Buffer the other ports, place again for timing, repair limits and legalize
buffer_ports
if {$slot_region ne "NULL"} { hold_to_slot $block $slot_region }
global_placement -timing_driven -density $place_density {*}$timing_place_options

# Free the held cells, so that repair buffers and legalization may use any row, and lift the density limits, which
# legalization would fail on the fixed taps under them
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
estimate_parasitics -placement
if {![info exists design_repair_options]} { set design_repair_options {} }
repair_design {*}$design_repair_options
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
write_db $build_dir/7_place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
file copy -force $build_dir/7_place.odb $build_dir/placed.odb

# Hold every supply pin to its net and every block to a legal place
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "grid of $net: $message" }
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend faults "block [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "block [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "blocks [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Hold every endpoint to a constraint; one whose paths all start at ports under a delay bound is timed by that bound,
# and one that check_setup lists for a constant clock of one check is timed where another check times it
check_setup -unconstrained_endpoints -verbose > $build_dir/unconstrained.rpt
set stream [open $build_dir/unconstrained.rpt]
set unconstrained {}
foreach line [split [read $stream] \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} { continue }

  # Pass an endpoint that another check times, as where one of a block's two clocks is held constant
  set object [get_pins -quiet $endpoint]
  if {[llength $object] == 0} { set object [get_ports -quiet $endpoint] }
  if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} { continue }
  set starts [get_fanin -to $object -startpoints_only]
  set bounded [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {[get_full_name $start] ni $delay_bounded_ports} { set bounded 0 }
  }
  if {$bounded} {
    puts "place: $endpoint is timed by a delay bound alone"
  } else {
    lappend unconstrained $endpoint
  }
}
close $stream
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}

# Report placed slack at the slow corner for each clock
set report [open $build_dir/place.rpt w]
puts $report [format "utilization_start_pct %.2f" [expr {100 * $start_utilization}]]
puts $report [format "utilization_placed_pct %.2f" [expr {100 * [utilization $block $hardened_blocks]}]]
if {[info exists slot_utilization]} { puts $report [format "slot_utilization_start_pct %.2f" [expr {100 * $slot_utilization}]] }
puts $report "cells [llength [$block getInsts]]"
set worst [dict create]
set total [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$path_end endpoint_clock]
  set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
  if {![dict exists $total $name]} { dict set total $name 0.0 }
  if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
}
foreach name [lsort [dict keys $worst]] {
  puts $report [format "setup %s wns_ps %.1f tns_ps %.1f" $name [dict get $worst $name] [dict get $total $name]]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $build_dir/place_paths.rpt

# Route globally for the overflow
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
  lappend faults "the global route's congestion report was not found"
  set overflow unknown
}
puts $report "overflow $overflow"
close $report
set stream [open $build_dir/place.rpt]
puts [read $stream]
close $stream

# List the faults, which fail the stage's target
set stream [open $build_dir/place_faults.rpt w]
foreach fault $faults {
  puts "place: $fault"
  puts $stream $fault
}
close $stream
