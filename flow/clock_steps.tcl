# Clock tree steps beside the tree builder

# Take the clock pins of the named macros, a dictionary of master and pin, off their nets and return each pin with its net, so that the tree builder
# leaves them out; it would otherwise put them on a macro tree of their own, far ahead of the registers
proc detach_clock_pins {clock_pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master]} { continue }
    set iterm [$inst findITerm [dict get $clock_pins $master]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $detached
}

# Hang each detached pin on the leaf net of its own clock that drives the registers nearest to it
proc attach_clock_pins {detached} {
  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf [clock_leaf_nets $root] {
      foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal]} { continue }
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} { set best $leaf ; set best_distance $distance }
      }
    }
    if {$best eq ""} { error "macro clocks: no leaf net of [$root getName] for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "macro clocks: %s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] [$best getName] \
      [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
}

# Walk the tree below a root net through buffers and inverters, and return the nets that drive registers
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}

# Return a pin's latest rising arrival at the slow corner, in ps
proc slow_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Delay each of the given block clock pins that arrives early to within the tolerance of the latest, by buffers
# right in front of the pin, which are then held against later repair. The tree builder places the block pins by
# the insertion of the blocks' views; this evens out what it leaves between the trunks.
proc balance_block_pins {patterns buffer tolerance} {
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, [slow_arrival $pin])}] }
  foreach pin $pins {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set added 0
    while {$latest - [slow_arrival $pin] > $tolerance && $added < 12} {
      set cell [insert_buffer -buffer_cell $buffer -load_pins $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
        -buffer_name clock_balance -net_name clock_balance]
      set_dont_touch $cell
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock steps: %s at %.1f ps after %d buffers, latest block pin %.1f ps" $name [slow_arrival $pin] $added $latest]
  }
}

# Walk a gate's fanout through buffers and inverters and return the clock pins of its registers
proc gated_register_pins {gate} {
  set pins {}
  set pending [list [$gate findITerm GCLK]]
  while {[llength $pending]} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$output getNet]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend pending [[$iterm getInst] findITerm Y]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Move the input of each clock gate and each leaf inverter whose registers arrive later than the tree's registers
# on average by more than the tolerance up its branch, by pairs of inverters, to the net whose arrival comes
# closest to that much earlier. At this size the tree builder leaves some branches, wide gated ones above all,
# 50 to 180 ps behind the rest.
proc advance_late_branches {gate_pattern tolerance} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # Average the arrival over the registers of the tree, and list each gate's and each leaf's registers
  set sum 0.0
  set count 0
  set branches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $gate_pattern [$master getName]]} {
      lappend branches $inst CLK [gated_register_pins $inst]
      continue
    }
    if {[$master isBlock] || ![$master isSequential]} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set sum [expr {$sum + [slow_arrival [get_pins [$inst getName]/CLK]]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts [format "clock steps: mean arrival %.1f ps at %d registers" $mean $count]
  foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} { continue }
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $registers]} { lappend branches $inst A $registers }
  }

  # Take each late branch's input up, two inverters at a time, to the net nearest its target
  set moved 0
  foreach {inst input registers} $branches {
    if {[llength $registers] == 0} { continue }
    set late 0.0
    foreach name $registers { set late [expr {$late + [slow_arrival [get_pins $name]]}] }
    set excess [expr {$late / [llength $registers] - $mean}]
    if {$excess <= $tolerance} { continue }
    set pin [$inst findITerm $input]
    set target [expr {[slow_arrival [get_pins [$inst getName]/$input]] - $excess}]
    set net [$pin getNet]
    set best $net
    set best_error $excess
    while 1 {
      set first [$net getFirstOutput]
      if {$first eq "NULL" || ![string match INV* [[[$first getInst] getMaster] getName]]} { break }
      set second [[[[$first getInst] findITerm A] getNet] getFirstOutput]
      if {$second eq "NULL" || ![string match INV* [[[$second getInst] getMaster] getName]]} { break }
      set net [[[$second getInst] findITerm A] getNet]
      set error [expr {abs([slow_arrival [get_pins [[$second getInst] getName]/A]] - $target)}]
      if {$error < $best_error} { set best $net ; set best_error $error }
    }
    if {$best eq [$pin getNet]} { continue }
    $pin disconnect
    $pin connect $best
    incr moved
    puts [format "clock steps: %s with %d registers %.1f ps late, moved to %s" [$inst getName] [llength $registers] $excess [$best getName]]
  }
  estimate_parasitics -placement
  puts "clock steps: $moved branches moved up the tree"
}

# Rebuild the tree of one clock port as a twin of another's, cell for cell beside it, ending on the same blocks'
# pins of the second clock. Two clocks that reach the same pins of the same blocks then get the same insertion.
proc twin_clock_tree {source_port target_port} {
  set block [ord::get_db_block]
  set source_net [[$block findBTerm $source_port] getNet]
  set target_net [[$block findBTerm $target_port] getNet]

  # Remove the target's own tree, and take its block pins to the port net for now
  set pending [list $target_net]
  set removed 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        $iterm disconnect
        $iterm connect $target_net
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$net ne $target_net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
          incr removed
        }
      }
      odb::dbNet_destroy $net
    }
  }

  # Copy the source's tree level by level, each new cell one cell width east of its model
  set copies 0
  set pending [list $source_net $target_net]
  while {[llength $pending]} {
    lassign $pending net copy
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set pin [$inst findITerm $target_port]
        $pin disconnect
        $pin connect $copy
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set twin [odb::dbInst_create $block $master ${target_port}_twin_$copies]
        lassign [$inst getLocation] x y
        $twin setOrient [$inst getOrient]
        $twin setLocation [expr {$x + [$master getWidth]}] $y
        $twin setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${target_port}_twin_net_$copies]
        $output setSigType CLOCK
        [$twin findITerm A] connect $copy
        [$twin findITerm Y] connect $output
        lappend pending [[$inst findITerm Y] getNet] $output
        incr copies
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "clock steps: $target_port tree rebuilt as a twin of $source_port, $copies cells for $removed"
}
