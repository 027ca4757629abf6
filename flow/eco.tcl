# Repair of the routed layout

source flow/session.tcl

# Stage defaults, which a level's back-end or ECO settings may change: no rounds leave the routed layout as it is,
# and the rounds aim at the back-end settings' setup margin unless the ECO settings give one of their own
set routed_repair_rounds 0
set routed_repair_options {}
set routed_setup_margin {}
set detailed_route_options {}
set routed_hold_eco 0
set branch_hold_buffers {}
set branch_hold_flavours {}
set branch_hold_extra {}
set port_buffers {}
set slew_repeater {}
set slew_repeater_passes 3
source flow/$level/backend.tcl
if {[file exists flow/$level/eco.tcl]} { source flow/$level/eco.tcl }
if {$routed_setup_margin eq ""} { set routed_setup_margin $setup_margin }
read_db $build_dir/10_droute.odb
source flow/$level/corners.tcl
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/$level/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# Where the detailed route left violations, extract despite the shorts among them, as the finish does
set stream [open $build_dir/10_droute.rpt]
regexp {router_violations (\d+)} [read $stream] -> routed_violations
close $stream
set extraction_options [expr {$routed_violations > 0 ? "-allow_connection_faults" : ""}]

# Where a port meets the core, in database units
proc port_entry {port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  return [list $x $y]
}

# Feed each listed clock pin straight from its port: take the pin off its tree, take out the tree's cells that then
# drive nothing, and drive the pin through the listed buffers, the first beside the port and the last beside the
# pin's cell, on nets of the clock's type. The wires of the nets that lost or gained a pin are routed again
proc feed_from_port {port_name inst_name pin_name buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set load [[$block findInst $inst_name] findITerm $pin_name]
  set net [$load getNet]
  $load disconnect
  set removed {}
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set port_net [[$block findBTerm $port_name] getNet]
  $load connect $port_net
  if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
  # The first buffer stands where the port meets the core, the last beside the pin's cell, any others between
  lassign [port_entry $port_name] x y
  lassign [[$load getInst] getLocation] x_end y_end
  set count [llength $buffers]
  set index 0
  set added {}
  foreach cell $buffers {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.0}]
    set location [list [expr {($x + $share * ($x_end - $x)) / $dbu}] [expr {($y + $share * ($y_end - $y)) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin_name] -location $location \
      -buffer_name clock_feed -net_name clock_feed]
    lappend added [get_full_name $buffer]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr index
  }
  puts "eco: $inst_name/$pin_name fed from $port_name through [join $added {, }]; [join $removed {, }] taken out"
}

# Repair setup, hold and the limits on the extracted wires, route what changed again and extract again, round by
# round, undoing a round that loses; late long nets are first routed again on the faster layers
if {$routed_repair_rounds > 0} {
  repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -route_args $detailed_route_options -extract_args [concat -for_timing $extraction_options] {*}$routed_repair_options
}

# Hold every placed cell where it stands, so that an edit of the routed layout places only its own cells
proc hold_placement {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}

# Legalise an edit's cells, release the others, and route and extract what the edit changed
proc route_edit {} {
  global detailed_route_options extraction_options
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  detailed_route {*}$detailed_route_options
  extract_parasitics -for_timing {*}$extraction_options
}

# Pad the hold misses that the rounds left, as an edit of the routed layout: only the new buffers are placed, the
# nets that they split lose their wires, and the router wires them again
if {$routed_hold_eco} {
  extract_parasitics -for_timing {*}$extraction_options
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$hold_before < 0} {
    set block [ord::get_db_block]
    set existing [dict create]
    foreach inst [$block getInsts] {
      dict set existing [$inst getName] 1
    }
    hold_placement
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    route_edit
    puts [format "eco: hold %.1f ps before the edit, %.1f ps after, %d cells added" $hold_before \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[llength [$block getInsts]] - [dict size $existing]}]]
  }
}

# Pad the hold misses that are left on their own short branches. From each such end towards its start, try each
# input of a standard cell in turn: put the fewest buffers that are taken to make up the miss before it, beside
# its cell, and keep them if the late paths through that input keep their setup slack, else take them out and go
# on. The timing is updated after each end, and the ends that still miss get further passes
proc setup_through {ref} {
  set late [find_timing_paths -through $ref -path_delay max -scenes slow]
  return [expr {$late eq "" ? 1e6 : [$late slack] * 1e12}]
}

proc remove_padding {buffers load} {
  set block [ord::get_db_block]
  set source [[[lindex $buffers 0] findITerm A] getNet]
  $load disconnect
  $load connect $source
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc pad_branch {path_end need} {
  global branch_hold_buffers branch_hold_setup_keep branch_hold_most
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach ref [[$path_end path] pins] {
    if {[$ref is_top_level_port] || [sta::pin_direction $ref] ne "input"} { continue }
    set pin [sta::sta_to_db_pin $ref]
    set inst [$pin getInst]
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    set room [expr {[setup_through $ref] - $branch_hold_setup_keep}]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set count 1} {$count <= $branch_hold_most} {incr count} {
      foreach {cell gain cost} $branch_hold_buffers {
        if {$count * $gain < $need || $count * $cost > $room} { continue }
        set source [[$pin getNet] getName]
        set buffers {}
        for {set copy 0} {$copy < $count} {incr copy} {
          set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $ref]] -location $location \
            -buffer_name eco_hold -net_name eco_hold]
          lappend buffers [sta::sta_to_db_inst $buffer]
        }
        if {[setup_through $ref] >= $branch_hold_setup_keep} {
          return [list [get_full_name $ref] $cell $count $source]
        }
        puts [format "eco: %d %s before %s taken out, which left its late paths %.1f ps of setup" $count $cell \
          [get_full_name $ref] [setup_through $ref]]
        remove_padding $buffers $pin
      }
    }
  }
  return {}
}

# Swap the cells on an end's shortest path, one at a time, to a slower threshold voltage of the same footprint,
# keeping a swap only if the end's hold gains and the late paths through the cell keep their setup slack; return
# the number of swaps kept
proc slow_branch {end target} {
  global branch_hold_flavours branch_hold_setup_keep
  set kept 0
  set path_end [find_timing_paths -to $end -path_delay min -scenes fast]
  foreach ref [[$path_end path] pins] {
    set early [find_timing_paths -to $end -path_delay min -scenes fast]
    if {[$early slack] * 1e12 >= $target} { break }
    if {[$ref is_top_level_port] || [sta::pin_direction $ref] ne "output"} { continue }
    set pin [sta::sta_to_db_pin $ref]
    if {[[$pin getNet] getSigType] eq "CLOCK"} { continue }
    set inst [$pin getInst]
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    set master [[$inst getMaster] getName]
    set slower ""
    foreach {fast slow} $branch_hold_flavours {
      if {[string match "*_ASAP7_75t_$fast" $master]} { set slower [regsub "_$fast\$" $master "_$slow"] }
    }
    if {$slower eq ""} { continue }
    set before [$early slack]
    replace_cell [$inst getName] $slower
    set after [[find_timing_paths -to $end -path_delay min -scenes fast] slack]
    if {$after > $before && [setup_through $ref] >= $branch_hold_setup_keep} {
      incr kept
    } else {
      replace_cell [$inst getName] $master
    }
  }
  return $kept
}

# The hold slack that an end aims at: the level's target, and the largest extra that applies to it, where an entry
# names a pattern of hardened blocks' input pins and the extra in ps
proc hold_target {path_end} {
  global branch_hold_target branch_hold_extra hardened_blocks
  set end [$path_end pin]
  set extra 0
  if {![$end is_top_level_port]} {
    set master [[[sta::sta_to_db_pin $end] getInst] getMaster]
    foreach {pattern add} $branch_hold_extra {
      if {[$master getName] in $hardened_blocks && [string match $pattern [get_full_name $end]] && $add > $extra} {
        set extra $add
      }
    }
  }
  return [expr {$branch_hold_target + $extra}]
}

# Ends short of their hold target at the fast corner, the worst first: name, slack and target
proc hold_short_ends {} {
  global branch_hold_target branch_hold_extra
  set most 0
  foreach {pattern add} $branch_hold_extra {
    if {$add > $most} { set most $add }
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$branch_hold_target + $most}]] {
    set slack [expr {[$path_end slack] * 1e12}]
    set target [hold_target $path_end]
    if {$slack < $target} { lappend ends [list [get_full_name [$path_end pin]] $slack $target] }
  }
  return [lsort -real -index 1 $ends]
}

proc end_object {name} {
  set object [get_pins -quiet $name]
  return [expr {[llength $object] ? $object : [get_ports $name]}]
}

if {[llength $branch_hold_buffers]} {
  extract_parasitics -for_timing {*}$extraction_options
  set short_ends [hold_short_ends]
  if {[llength $short_ends]} {
    set block [ord::get_db_block]
    hold_placement
    global_route -start_incremental
    set padded {}
    set touched {}
    for {set pass 1} {$pass <= $branch_hold_passes} {incr pass} {
      set gained 0
      foreach entry [hold_short_ends] {
        lassign $entry end - target
        set path_end [find_timing_paths -to [end_object $end] -path_delay min -scenes fast]
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack >= $target} { continue }
        set setup_before [setup_through [lindex [[$path_end path] pins] 0]]
        if {[llength $branch_hold_flavours]} {
          set swapped [slow_branch [end_object $end] $target]
          if {$swapped} {
            lappend padded $end
            incr gained
            puts [format "eco: pass %d: %s at %.1f ps of hold and %.1f ps of setup; %d cells of its short path swapped to a slower flavour" \
              $pass $end $slack $setup_before $swapped]
            set path_end [find_timing_paths -to [end_object $end] -path_delay min -scenes fast]
            set slack [expr {[$path_end slack] * 1e12}]
            if {$slack >= $target} { continue }
          }
        }
        set choice [pad_branch $path_end [expr {$target - $slack}]]
        if {![llength $choice]} { continue }
        lassign $choice ref cell count source
        lappend touched $source
        lappend padded $end
        incr gained
        puts [format "eco: pass %d: %s at %.1f ps of hold (target %.1f) and %.1f ps of setup; %d %s before %s" $pass \
          $end $slack $target $setup_before $count $cell $ref]
      }
      if {!$gained} { break }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route {*}$detailed_route_options
    extract_parasitics -for_timing {*}$extraction_options
    foreach end [lsort -unique $padded] {
      set early [find_timing_paths -to [end_object $end] -path_delay min -scenes fast]
      set late [find_timing_paths -to [end_object $end] -path_delay max -scenes slow]
      puts [format "eco: padded %s: hold %.1f ps, setup %s ps" $end [expr {[$early slack] * 1e12}] \
        [expr {$late eq "" ? "none" : [format %.1f [expr {[$late slack] * 1e12}]]}]]
    }
    set left [hold_short_ends]
    puts [format "eco: %d ends short of their hold targets before the padding, %d padded, %d short after it%s" \
      [llength $short_ends] [llength [lsort -unique $padded]] [llength $left] \
      [expr {[llength $left] ? [format ", worst %.1f ps against %.1f" [lindex $left 0 1] [lindex $left 0 2]] : ""}]]
  }
}

# Give the late ends the slack that sign-off's extraction takes from them: on each end short of the level's late
# margin, walk the late path back from the end and swap its buffers, one at a time, to the faster threshold
# voltage of the same footprint, keeping a swap only if the end gains and every path through the buffer keeps the
# hold margin at the fast corner. A swap keeps the cell's outline and pins, so the routes stay as they are
proc faster_flavour {master} {
  global late_end_flavours
  foreach {slow fast} $late_end_flavours {
    if {[string match "BUF*_ASAP7_75t_$slow" $master]} { return [regsub "_$slow\$" $master "_$fast"] }
  }
  return ""
}

proc hold_through {pin} {
  set early [find_timing_paths -through $pin -path_delay min -scenes fast]
  return [expr {$early eq "" ? 1e6 : [$early slack] * 1e12}]
}

proc end_setup {end} {
  set late [find_timing_paths -to $end -path_delay max -scenes slow]
  return [expr {$late eq "" ? 1e6 : [$late slack] * 1e12}]
}

if {[info exists late_end_margin]} {
  extract_parasitics -for_timing {*}$extraction_options
  set late_ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $late_end_margin} { lappend late_ends [list [get_full_name [$path_end pin]] $slack] }
  }
  set swaps 0
  set short 0
  foreach entry [lsort -real -index 1 $late_ends] {
    set end [end_object [lindex $entry 0]]
    set path_end [find_timing_paths -to $end -path_delay max -scenes slow]
    foreach ref [[$path_end path] pins] {
      if {[end_setup $end] >= $late_end_margin} { break }
      if {[$ref is_top_level_port] || [sta::pin_direction $ref] ne "output"} { continue }
      set inst [sta::sta_to_db_inst [$ref instance]]
      if {[[[sta::sta_to_db_pin $ref] getNet] getSigType] eq "CLOCK"} { continue }
      set master [[$inst getMaster] getName]
      set faster [faster_flavour $master]
      if {$faster eq ""} { continue }
      set before [end_setup $end]
      replace_cell [$inst getName] $faster
      if {[end_setup $end] > $before && [hold_through $ref] >= $hold_margin} {
        incr swaps
      } else {
        replace_cell [$inst getName] $master
      }
    }
    if {[end_setup $end] < $late_end_margin} { incr short }
  }
  puts [format "eco: %d ends under %.1f ps of setup, %d buffers swapped to a faster flavour, %d ends still under it" \
    [llength $late_ends] $late_end_margin $swaps $short]
}

# Feed the listed clock pins from their ports, last, so that the repair before it sees the same layout with or
# without the feeds
if {[info exists port_feeds] && [llength $port_feeds]} {
  hold_placement
  global_route -start_incremental
  foreach {port_name inst_name pin_name buffers} $port_feeds {
    feed_from_port $port_name $inst_name $pin_name $buffers
  }
  route_edit
  foreach {port_name inst_name pin_name buffers} $port_feeds {
    set pin [get_pins $inst_name/$pin_name]
    puts [format "eco: %s at %s/%s: latest %.1f ps, earliest %.1f ps" $port_name $inst_name $pin_name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Pins over their slew limit in any scene, as the limit check lists them
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return [lsort -unique $pins]
}

# Buffer each listed input port by one buffer where the port meets the core, which drives all the port's loads: the
# placement's port buffering passes by the ports that the flow's constraints hold by case analysis
if {[llength $port_buffers]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  hold_placement
  global_route -start_incremental
  foreach {port_name cell} $port_buffers {
    lassign [port_entry $port_name] x y
    set buffer [insert_buffer -buffer_cell $cell -net $port_name -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name port_buffer -net_name port_buffer]
    puts "eco: $port_name buffered by [get_full_name $buffer] ($cell)"
  }
  route_edit
}

# Then give each instance pin still over its slew limit a repeater halfway along the wire from its net's driver, a
# pass at a time, where the wire, not the driver, sets the slew: on route-top-50 a larger driver left the slew at the
# far end of a 130 um wire as it was
if {$slew_repeater ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 1} {$pass <= $slew_repeater_passes} {incr pass} {
    set pins {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} { lappend pins $pin }
    }
    if {![llength $pins]} { break }
    hold_placement
    global_route -start_incremental
    foreach pin $pins {
      set load [sta::sta_to_db_pin $pin]
      set net [$load getNet]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver ne ""} {
        lassign [$driver getLocation] x y
      } else {
        lassign [port_entry [[lindex [$net getBTerms] 0] getName]] x y
      }
      lassign [[$load getInst] getLocation] x_end y_end
      set location [list [expr {($x + $x_end) / 2.0 / $dbu}] [expr {($y + $y_end) / 2.0 / $dbu}]]
      set repeater [insert_buffer -buffer_cell $slew_repeater -load_pins $pin -location $location \
        -buffer_name eco_slew -net_name eco_slew]
      puts [format "eco: pass %d: %s, over its slew limit, gets %s at (%.1f %.1f)" $pass [get_full_name $pin] \
        [get_full_name $repeater] {*}$location]
    }
    route_edit
  }
  puts "eco: pins over the slew limit after the repeaters: [llength [slew_violators]]"
  report_check_types -max_slew -violators
}

# Count what the router's checker still finds, and the wiring faults
utl::teeStringBegin
detailed_route -check_only
set check_log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $check_log -> markers]} { error "eco: the router's check gave no count" }
set wiring [check_wiring]
set antennas [check_antennas -report_file $build_dir/10_eco_antennas.rpt]

write_db $build_dir/10_eco.odb

# Time the routed wires by extraction
extract_parasitics -for_timing {*}$extraction_options
stage_report 10_eco
set report [open $build_dir/10_eco.rpt a]
puts $report "router_violations $markers"
puts $report "wiring_faults $wiring"
puts $report "antenna_violations $antennas"
close $report
puts "eco: $markers violations, $wiring wiring faults, $antennas antenna violations"
