# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_roots.tcl

# List the synchronizers' instance paths from the synthesized netlist
proc module_instances {netlist} {
  set children [dict create]
  set module ""
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
      dict set children $module {}
    } elseif {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name]} {
      dict lappend children $module $type [string map {[ \\[ ] \\]} [string trimleft $name \\]]
    }
  }
  close $stream
  return $children
}
proc sync_paths {children module prefix} {
  set paths {}
  if {![dict exists $children $module]} { return $paths }
  foreach {type name} [dict get $children $module] {
    if {[string match raim_sync* $type]} {
      lappend paths $prefix$name/
    } elseif {[dict exists $children $type]} {
      lappend paths {*}[sync_paths $children $type $prefix$name/]
    }
  }
  return $paths
}
set sync_prefixes [sync_paths [module_instances $::env(NETLIST)] $top_module ""]
puts "scan stitch: [llength $sync_prefixes] synchronizers"

# Gather scan elements: scan flops, and flops behind a scan mux
set roots {}
foreach entry $scan_chains { lappend roots [lindex $entry 0] }
set elements [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set flop $inst
    set shift_in [$inst findITerm SI]
  } elseif {[string match *_scan_mux $name]} {
    set flop [$block findInst [string range $name 0 end-9]]
    set shift_in [$inst findITerm A2]
  } else {
    continue
  }
  set root [clock_root [$flop findITerm CLK] $roots]
  if {$root ni $roots} {
    error "scan stitch: [$flop getName] is clocked from '$root', which has no chain"
  }
  set in_sync 0
  foreach prefix $sync_prefixes {
    if {[string first $prefix [$flop getName]] == 0} { set in_sync 1 ; break }
  }
  set box [$flop getBBox]
  dict lappend elements $root [list $flop $shift_in \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $in_sync]
}

# Order a chain up one half of its band and down the other, in rows of 2 um
proc order_band {members from_north} {
  set by_x [lsort -real -index 2 $members]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    if {$from_north} { set direction [expr {-$direction}] }
    set rows [dict create]
    foreach member $part { dict lappend rows [expr {int(floor([lindex $member 3] / 2.0))}] $member }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} { set row_keys [lreverse $row_keys] }
    set flip 0
    foreach key $row_keys {
      set row [lsort -real -index 2 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Drive an output port from a net, through the port's buffer where it has one
proc drop_unloaded_tie {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
proc drive_port {block port_name net} {
  set port_net [[$block findBTerm $port_name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} { drop_unloaded_tie $old }
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} { odb::dbInst_destroy [$driver getInst] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${port_name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Split each clock's elements into bands by x, one for each chain, and stitch them
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set chain_file [open $build_dir/scan_chains.txt w]
foreach entry $scan_chains {
  set root [lindex $entry 0]
  set chains [lrange $entry 1 end]
  if {![dict exists $elements $root]} { error "scan stitch: no flop on $root" }
  set members [lsort -real -index 2 [dict get $elements $root]]
  set count [llength $members]
  set position 0
  foreach chain $chains {
    set first [expr {$count * $position / [llength $chains]}]
    set last [expr {$count * ($position + 1) / [llength $chains] - 1}]
    set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    set from_north [expr {[$pin_box yMin] / double($dbu) > $die_height / 2}]
    set order [order_band [lrange $members $first $last] $from_north]

    # Keep a synchronizer's flop off the end of the chain
    if {[lindex $order end 4]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![lindex $order $index 4]} { break }
      }
      if {$index < 0} { error "scan stitch: chain $chain holds synchronizers only" }
      set moved [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $moved]
    }

    # Connect scan_in, each flop's output to the next shift input, and the last to scan_out
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach member $order {
      lassign $member flop shift_in
      $shift_in connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_q]
        $output connect $previous
      }
      puts $chain_file "$chain [$flop getName]"
    }
    drive_port $block scan_out\[$chain\] $previous
    puts "scan stitch: chain $chain on $root, [llength $order] flops"
    incr position
  }
}
close $chain_file
global_connect
