# Floorplan and scan check

source flow/session.tcl
source flow/clock_roots.tcl
set failures 0
proc verdict {name ok detail} {
  puts [format "check %-28s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}
proc microns {value} { expr {$value / 1000.0} }

# Read the utilization that the placement stage measured at its start, and measure the placed one
set stream [open $build_dir/place.rpt]
set report [read $stream]
close $stream
if {![regexp {utilization_start_pct ([\d.]+)} $report -> start]} { error "check: place.rpt has no start utilization" }
verdict utilization_setting [expr {$utilization == 0.52}] "flow setting $utilization"
# Let the top fall below 52% only where the SRAM block or the slot's own cells, held to it, set the slot's width
set slot_bound utilization
if {[file exists $build_dir/floorplan.rpt]} {
  set stream [open $build_dir/floorplan.rpt]
  regexp {slot_bound (\S+)} [read $stream] -> slot_bound
  close $stream
}
if {$slot_bound eq "sram_block"} {
  verdict utilization_start [expr {$start <= 53.0}] "$start% of the core less the partitions, below 52% because the SRAM block sets the slot's width"
} elseif {$slot_bound eq "slot_logic"} {
  verdict utilization_start [expr {$start <= 53.0}] "$start% of the core less the partitions, with the slot's width set by its own cells"
} else {
  verdict utilization_start [expr {abs($start - 52.0) <= 1.0}] "$start% of the core less the partitions"
}

# Hold the core slot's own cells under the density limit that sized it
if {[info exists slot_density_limit]} {
  if {![regexp {slot_utilization_start_pct ([\d.]+)} $report -> slot_start]} { error "check: place.rpt has no slot utilization" }
  verdict slot_utilization [expr {$slot_start <= 100.0 * $slot_density_limit + 1.0}] \
    "$slot_start% of the core slot's rows at the start, limit [expr {100 * $slot_density_limit}]%"
}

# Read the placed design
read_db $build_dir/7_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] in $hardened_blocks} { set free [expr {$free - $area}] } else { set used [expr {$used + $area}] }
}
set placed [expr {100.0 * $used / $free}]
verdict utilization_placed [expr {$placed >= $start && $placed <= $start + 10.0}] [format "%.2f%% after buffering and repair" $placed]

# Hold the routing layers and the supply pins to the level's stack
set top_layer [lindex [split $signal_layers -] 1]
set top_level [expr {$top_layer eq "M7"}]
verdict routing_layers [expr {$signal_layers eq ($top_level ? "M2-M7" : "M2-M5")}] "signal layers $signal_layers"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[string range $layer 1 end] > [string range $top_layer 1 end]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict signal_pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"
set supply_layers [lsort -unique $supply_layers]
verdict supply_pin_layers [expr {$supply_layers in ($top_level ? {M9 {M8 M9}} : {M5})}] "supply pins on $supply_layers"

# Hold each port to its edge
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}
set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set side [pin_side $bterm $die]
  set box [$bterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -glob -- $name {
    dfi_* { set want south }
    fab_* - clk_fab { set want north }
    ch_* { set want north }
    clk_mem_* {
      set want south
      if {abs($centre - $middle) > 10000} { lappend misplaced "$name off the centre" }
    }
    default { set want $side }
  }
  if {$side ne $want} { lappend misplaced "$name on the $side edge" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Hold the top's DFI ports in line with their partition pins
if {$top_level} {
  set apart {}
  foreach bterm [$block getBTerms] {
    if {![string match dfi_* [$bterm getName]]} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} {
        set pin [$iterm getBBox]
        set port [$bterm getBBox]
        if {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$port xMin] + [$port xMax]) / 2) > 100} { lappend apart [$bterm getName] }
      }
    }
  }
  verdict dfi_facing [expr {[llength $apart] == 0}] "[llength $apart] DFI ports out of line with their partition pins"
}

# Hold partitions and SRAMs to their places and orientations
if {$top_level} {
  set wrong {}
  set widest 0
  foreach side [list $partitions_west $partitions_east] want {R0 MY} {
    set spans {}
    foreach name $side {
      set inst [$block findInst $name]
      if {[$inst getOrient] ne $want} { lappend wrong "$name [$inst getOrient]" }
      if {[[$inst getBBox] yMin] != [$core yMin]} { lappend wrong "$name off the south edge" }
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set spans [lsort -integer -index 0 $spans]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
    }
  }
  verdict partition_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] wrong $wrong"
  verdict channels [expr {$widest <= 10000 + 50}] [format "widest channel between partitions %.2f um" [microns $widest]]

  # Find for each SRAM the logic column in front of its pin edge
  set srams {}
  foreach row $sram_rows { foreach name $row { lappend srams [$block findInst $name] } }
  set blocked {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] in {R0 MX}} {
      set column [list [expr {[$box xMin] - 14000}] [$box xMin]]
    } else {
      set column [list [$box xMax] [expr {[$box xMax] + 14000}]]
    }
    foreach other $srams {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [lindex $column 1] && [$other_box xMax] > [lindex $column 0]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { lappend blocked [$sram getName] }
    }
  }
  verdict sram_pin_edges [expr {[llength $blocked] == 0 && [llength $srams] == 10}] \
    "[llength $srams] SRAMs, [llength $blocked] without a logic column of 14 um or more before the pin edge"

  # Keep cells out of the SRAM halos and off the partitions
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [[$sram getBBox] xMin]
      set sram_box [$sram getBBox]
      if {[$box xMin] < [$sram_box xMax] + 1000 * $macro_halo && [$box xMax] > [$sram_box xMin] - 1000 * $macro_halo
          && [$box yMin] < [$sram_box yMax] + 1000 * $macro_halo && [$box yMax] > [$sram_box yMin] - 1000 * $macro_halo
          && ![string match TAP* [$inst getName]] && ![string match PHY_* [$inst getName]]} { incr intruders }
    }
  }
  verdict keep_outs [expr {$intruders == 0}] "$intruders cells in SRAM halos"

  # Measure the share of the slot units' cells that stand outside the core slot
  set stream [open $build_dir/floorplan.rpt]
  set floorplan_report [read $stream]
  close $stream
  if {![regexp {slot_span_um ([\d.]+) ([\d.]+)} $floorplan_report -> slot_west slot_east]} {
    error "check: floorplan.rpt has no slot span"
  }
  set inside 0.0
  set outside 0.0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit ni $slot_units || [[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    if {$centre >= $slot_west && $centre <= $slot_east} {
      set inside [expr {$inside + $area}]
    } else {
      set outside [expr {$outside + $area}]
    }
  }
  set spill [expr {$inside + $outside > 0 ? 100.0 * $outside / ($inside + $outside) : 100.0}]
  verdict slot_spill [expr {$spill <= 2.0}] [format "%.1f%% of the slot units' cell area outside the core slot" $spill]
}

# Walk each chain from its scan input to its scan output
set chain_count 0
set all_roots {}
foreach entry $scan_chains { lappend all_roots [lindex $entry 0] }
set chained {}
set bad_chains {}
foreach entry $scan_chains {
  set root [lindex $entry 0]
  foreach chain [lrange $entry 1 end] {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while 1 {
      # Look for the next shift input on the net, through buffers and inverter pairs that placement put on the way
      set next ""
      set nets [list $net]
      set seen {}
      while {[llength $nets] && $next eq ""} {
        set nets [lassign $nets current]
        lappend seen $current
        foreach iterm [$current getITerms] {
          set pin [[$iterm getMTerm] getName]
          set inst [$iterm getInst]
          if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} { set next $inst ; set net $current ; break }
          if {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
            set next [$block findInst [string range [$inst getName] 0 end-9]] ; set net $current ; break
          }
          if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $seen} { lappend nets $out }
          }
        }
      }
      if {$next eq ""} { break }
      if {[clock_root [$next findITerm CLK] $all_roots] ne $root} { lappend bad_chains "$chain leaves $root" ; break }
      incr length
      lappend chained [$next getName]
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    # Look for the scan output behind the last flop, through buffers and inverters
    set ends 0
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set nets [list $net]
    for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
      set nets [lassign $nets current]
      if {$current eq $port_net} { set ends 1 ; break }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {!$ends || $length == 0} { lappend bad_chains "$chain does not reach scan_out" }
    if {$last ne "" && [string match *first_stage* [$last getName]]} { lappend bad_chains "$chain ends on [$last getName]" }
    puts "check: chain $chain on $root, $length flops"
    incr chain_count
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] || [string match *_scan_mux [$inst getName]]} { incr scan_flops }
}
set want_chains [expr {$top_level ? 4 : 4}]
verdict chains [expr {$chain_count == $want_chains && [llength $bad_chains] == 0}] "$chain_count chains [lrange $bad_chains 0 3]"
verdict chained_flops [expr {[llength [lsort -unique $chained]] == $scan_flops}] "[llength $chained] of $scan_flops scan flops on chains"

puts "check: $failures failed"
if {$failures} { exit 1 }
