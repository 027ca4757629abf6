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

# Hang each detached pin on the leaf net of its own clock that drives the registers nearest to it, or on a copy of
# that leaf's inverter
proc attach_clock_pins {detached {own_leaves 0}} {
  set macros 0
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

    # Give the macro a leaf inverter of its own beside the leaf's, where the leaf is driven by one, so that the
    # macro's large clock pin slows no register; the SRAMs' pin edges are the most crowded part of the top
    set driver [[$best getFirstOutput] getInst]
    if {$own_leaves && [string match INV* [[$driver getMaster] getName]]} {
      set leaf [odb::dbNet_create [ord::get_db_block] [$best getName]_macro_[incr macros]]
      $leaf setSigType CLOCK
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$driver getLocation] driver_x driver_y
      place_clock_inverter [[$driver getMaster] getName] [$leaf getName]_inverter [expr {$driver_x / double($dbu)}] \
        [expr {$driver_y / double($dbu) + 1.0}] [[$driver findITerm A] getNet] $leaf
      set best $leaf
    }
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

# Bring the named block clock pins to the given lag after the latest of all the pins that the pattern matches, by
# buffers right in front of each, held against later repair
proc lag_block_pins {patterns lagged buffer lag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set latest 0.0
  foreach pin [get_pins $patterns] { set latest [expr {max($latest, [slow_arrival $pin])}] }
  foreach pin [get_pins $lagged] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set added 0
    while {$latest + $lag - [slow_arrival $pin] > 0 && $added < 12} {
      set cell [insert_buffer -buffer_cell $buffer -load_pins $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
        -buffer_name clock_lag -net_name clock_lag]
      set_dont_touch $cell
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock steps: %s at %.1f ps after %d buffers, %.1f ps after the latest block pin" $name [slow_arrival $pin] \
      $added [expr {[slow_arrival $pin] - $latest}]]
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
    set best [move_branch_up $inst $input $excess]
    if {$best eq ""} { continue }
    incr moved
    puts [format "clock steps: %s with %d registers %.1f ps late, moved to %s" [$inst getName] [llength $registers] $excess [$best getName]]
  }
  estimate_parasitics -placement
  puts "clock steps: $moved branches moved up the tree"
}

# Connect a branch's input, a clock gate's or a leaf inverter's, up its branch, two inverters at a time, to the net
# whose arrival comes closest to the given amount earlier, and return that net, or nothing where no net is closer
proc move_branch_up {inst input excess} {
  set pin [$inst findITerm $input]
  set target [expr {[slow_arrival [get_pins [$inst getName]/$input]] - $excess}]
  set net [$pin getNet]
  set best $net
  set best_error [expr {abs($excess)}]
  while 1 {
    set first [$net getFirstOutput]
    if {$first eq "NULL" || ![string match INV* [[[$first getInst] getMaster] getName]]} { break }
    set second [[[[$first getInst] findITerm A] getNet] getFirstOutput]
    if {$second eq "NULL" || ![string match INV* [[[$second getInst] getMaster] getName]]} { break }
    set net [[[$second getInst] findITerm A] getNet]
    set error [expr {abs([slow_arrival [get_pins [[$second getInst] getName]/A]] - $target)}]
    if {$error < $best_error} { set best $net ; set best_error $error }
  }
  if {$best eq [$pin getNet]} { return "" }
  $pin disconnect
  $pin connect $best
  return $best
}

# Bring each macro's clock pin to within the tolerance of the given lead over the registers' mean arrival: a late
# one by moving its leaf inverter up the tree, an early one by buffers right in front of the pin, which are held
# against later repair
proc balance_macro_clocks {clock_pins buffer tolerance lead} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set aim [expr {[mean_register_arrival] - $lead}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master]} { continue }
    set iterm [$inst findITerm [dict get $clock_pins $master]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set name [$inst getName]/[dict get $clock_pins $master]
    set excess [expr {[slow_arrival [get_pins $name]] - $aim}]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {$excess > $tolerance && [string match INV* [[$driver getMaster] getName]]} {
      move_branch_up $driver A $excess
      estimate_parasitics -placement
    }
    lassign [$iterm getAvgXY] found x y
    set added 0
    while {$aim - [slow_arrival [get_pins $name]] > $tolerance && $added < 12} {
      set cell [insert_buffer -buffer_cell $buffer -load_pins $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance -net_name clock_balance]
      set_dont_touch $cell
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock steps: %s at %.1f ps after %d buffers, %.1f ps from its aim" $name [slow_arrival [get_pins $name]] \
      $added [expr {[slow_arrival [get_pins $name]] - $aim}]]
  }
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

# Place one clock inverter at a point in microns, between two nets
proc place_clock_inverter {master name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Lay an even number of inverters from one point towards another, at most the spacing apart and the first at the
# start, so that each inverter drives the wire ahead of it, and return the last net
proc lay_clock_segment {master spacing from to input prefix} {
  global clock_trunk_count
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(2, 2 * int(ceil($length / (2.0 * $spacing))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage - 1) / $stages}]
    set output [odb::dbNet_create $block ${prefix}_net_$clock_trunk_count]
    $output setSigType CLOCK
    set inst [place_clock_inverter $master ${prefix}_$clock_trunk_count [expr {$x0 + ($x1 - $x0) * $share}] \
      [expr {$y0 + ($y1 - $y0) * $share}] $net $output]
    set_dont_touch [get_cells [$inst getName]]
    incr clock_trunk_count
    set net $output
  }
  return $net
}

# Build a trunk from a root net to the blocks' clock pins by halving the pins along x: each branch runs along the
# corridor to the middle of its pins and splits there, so that every pin sees the same number of inverters and
# about the same wire
proc lay_clock_branch {master spacing from net pins corridor_y prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set places {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend places [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  }
  set places [lsort -real -index 0 $places]
  if {[llength $places] == 1} {
    lassign [lindex $places 0] x y iterm
    set end [lay_clock_segment $master $spacing $from [list $x $corridor_y] $net $prefix]
    $iterm connect $end
    return
  }
  set middle [expr {([lindex $places 0 0] + [lindex $places end 0]) / 2.0}]
  set end [lay_clock_segment $master $spacing $from [list $middle $corridor_y] $net $prefix]
  set half [expr {[llength $places] / 2}]
  lay_clock_branch $master $spacing [list $middle $corridor_y] $end [lmap place [lrange $places 0 [expr {$half - 1}]] { lindex $place 2 }] \
    $corridor_y $prefix
  lay_clock_branch $master $spacing [list $middle $corridor_y] $end [lmap place [lrange $places $half end] { lindex $place 2 }] \
    $corridor_y $prefix
}

# Take the blocks' clock pins, detached before the tree builder, onto a trunk of their own from the net that they
# came from, west and east separately, in the corridor the given distance above the pins
proc build_block_trunk {detached master spacing clearance} {
  global clock_trunk_count
  set clock_trunk_count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots [dict create]
  foreach {iterm root} $detached { dict lappend roots $root $iterm }
  dict for {root pins} $roots {
    set driver [$root getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set from [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set corridor_y [expr {$pin_y / double($dbu) + $clearance}]
    set west {}
    set east {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin_x / double($dbu) < [lindex $from 0]} { lappend west $iterm } else { lappend east $iterm }
    }
    foreach side [list $west $east] {
      if {[llength $side]} { lay_clock_branch $master $spacing $from $root $side $corridor_y clock_trunk }
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "clock steps: trunk of $clock_trunk_count inverters to [expr {[llength $detached] / 2}] block clock pins"
}

# Return the midpoint of a block clock pin's earliest and latest internal clock path in its view, at the given
# input slew in ps, from the view's min_clock_tree_path and max_clock_tree_path rise tables
proc block_internal_latency {view pin_name slew} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} { error "clock steps: no pin $pin_name in $view" }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp -start $start "timing_type : $kind;\\s*cell_rise\\((\[^)\]+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template row]} {
      error "clock steps: no $kind of $pin_name in $view"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "clock steps: no template $template in $view"
    }
    set index [split $index ,]
    set row [split $row ,]
    set value [lindex $row end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {double($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Return the mean latest arrival, at the slow corner, over the clock pins of the registers and macros below a root net
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set sum [expr {$sum + [slow_arrival [get_pins [$inst getName]/CLK]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Delay the register tree below each root net by pairs of inverters behind the root, each inverter the spacing
# further towards the tree and every one shared by all registers, until the registers' mean arrival meets the mean arrival inside the blocks, which is the blocks' clock pin plus the
# midpoint of their internal clock paths, derated late. A delay shared at the root costs no hold margin between
# registers, because the timer credits their common path
proc delay_register_tree {detached master spacing view pin_name late_derate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  set roots {}
  foreach {iterm root} $detached {
    set pin [get_pins [[$iterm getInst] getName]/$pin_name]
    set slew [get_property $pin slew_max]
    set internal [block_internal_latency $view $pin_name $slew]
    set sum [expr {$sum + [slow_arrival $pin] + $late_derate * $internal}]
    incr count
    if {$root ni $roots} { lappend roots $root }
  }
  set target [expr {$sum / $count}]
  set mean [mean_register_arrival]
  puts [format "clock steps: registers at %.1f ps on average, blocks' registers at %.1f ps" $mean $target]
  set pairs 0
  set step 0.0
  set tails $roots
  while {$target - $mean > $step / 2.0 && $pairs < 20} {
    set next {}
    foreach tail $tails {
      lassign [[$tail getFirstOutput] getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set loads {}
      foreach iterm [$tail getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} { lappend loads $iterm }
      }
      set middle [odb::dbNet_create $block clock_delay_net_[expr {2 * $pairs}]]
      set output [odb::dbNet_create $block clock_delay_net_[expr {2 * $pairs + 1}]]
      $middle setSigType CLOCK
      $output setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
      set length [expr {max(1.0, hypot($load_x / double($dbu) - $x, $load_y / double($dbu) - $y))}]
      set step_x [expr {$spacing * ($load_x / double($dbu) - $x) / $length}]
      set step_y [expr {$spacing * ($load_y / double($dbu) - $y) / $length}]
      set first [place_clock_inverter $master clock_delay_[expr {2 * $pairs}] [expr {$x + $step_x}] [expr {$y + $step_y}] $tail $middle]
      set second [place_clock_inverter $master clock_delay_[expr {2 * $pairs + 1}] [expr {$x + 2 * $step_x}] [expr {$y + 2 * $step_y}] \
        $middle $output]
      set_dont_touch [get_cells [list [$first getName] [$second getName]]]
      lappend next $output
    }
    set tails $next
    incr pairs
    global_connect
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_register_arrival]
    set step [expr {$mean - $previous}]
  }
  puts [format "clock steps: registers at %.1f ps after %d pairs of delay inverters" $mean $pairs]
}
