# Top level floorplan

source flow/session.tcl
source flow/views.tcl
read_verilog $::env(NETLIST)
link_design $top_module
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
proc snap {value step} { expr {$step * round($value / $step)} }

# Measure the partition, the SRAM and the top's own cells, with what scan will add
set partition [$db findMaster raim_channel]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sram [$db findMaster fakeram7_64x256]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set scan_flop_area [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getArea] / double($dbu * $dbu)}]
set scan_mux_area [expr {[[$db findMaster AO22x1_ASAP7_75t_R] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set corridor_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "raim_channel"} { continue }
  if {[$master getName] eq "fakeram7_64x256"} { set sram_area [expr {$sram_area + $area}] ; continue }
  if {[string match DFFASR* [$master getName]]} {
    set area [expr {$area + $scan_mux_area}]
  } elseif {[string match DFF*QN* [$master getName]]} {
    set area [expr {max($area, $scan_flop_area)}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $corridor_cells [$inst getName]]} { set corridor_area [expr {$corridor_area + $area}] }
}
puts [format "floorplan: top cells %.0f um2 with scan (bus stage %.0f um2), SRAMs %.0f um2, partition %.2f x %.2f um" \
  $cell_area $corridor_area $sram_area $partition_width $partition_height]

# Size the corridor so that one side's channel buses cross the core slot's edge on M2, M4 and M6 in the corridor
# and on M6 alone over the partitions, with a share of each layer kept for the global router and the grid
set bus_pins 0
foreach mterm [$partition getMTerms] {
  if {[string match ch_* [$mterm getName]]} { incr bus_pins }
}
set bus_wires [expr {[llength $partitions_west] * $bus_pins}]
set usable [expr {1.0 - $routing_reserve}]
set over_partition [expr {$partition_height / 0.064 * $usable}]
set corridor_per_um [expr {(1 / 0.039 + 1 / 0.048 + 1 / 0.064) * $usable}]
set corridor [expr {max($corridor_least, ($bus_wires * $corridor_margin - $over_partition) / $corridor_per_um)}]
set corridor [expr {$row_height * ceil($corridor / $row_height)}]
puts [format "floorplan: %d bus wires a side, %.0f tracks over a partition, corridor %.2f um" \
  $bus_wires $over_partition $corridor]

# Size the core slot for the start utilization over the core less the partitions, but wide enough for the SRAM block
# and for every cell but the corridor's bus stage at the slot's density limit beside the SRAMs and their halos,
# because placement holds those cells to the slot
set core_height [expr {$row_height * ceil(($partition_height + $corridor) / $row_height)}]
set side_width [expr {[llength $partitions_west] * ($partition_width + $channel_width)}]
set needed [expr {($cell_area + $sram_area) / $utilization}]
set sides_free [expr {2 * ($side_width * $core_height - [llength $partitions_west] * $partition_width * $partition_height)}]
set slot_width [expr {($needed - $sides_free) / $core_height}]
set slot_bound utilization
lassign $logic_column_widths west_column middle_column east_column
set sram_block_width [expr {5 * $sram_width + $west_column + $middle_column + $east_column}]
set slot_least [expr {$sram_block_width + 2 * $west_column}]
if {$slot_least > $slot_width} { set slot_width $slot_least ; set slot_bound sram_block }
set sram_footprint [expr {10 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set middle_kept [expr {(1 - $middle_column_density / 100.0) * ($middle_column + 2 * $middle_column_margin) * \
  ($core_height - 2 * $sram_height)}]
set slot_logic [expr {(($cell_area - $corridor_area) * $slot_cell_growth / $slot_density_limit + $sram_footprint + \
  $middle_kept) / $core_height}]
if {$slot_logic > $slot_width} { set slot_width $slot_logic ; set slot_bound slot_logic }
set slot_width [snap $slot_width $site_width]
set core_width [snap [expr {2 * $side_width + $slot_width + 0.3}] $site_width]
puts [format "floorplan: core slot %.2f um, core %.2f x %.2f um, aspect %.1f" \
  $slot_width $core_width $core_height [expr {$core_width / $core_height}]]

# Make the die, rows and tracks
set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions along the south edge, those east of the slot mirrored, with 0.3 um at the east end
# for place_macro to put the mirrored pins on tracks. place_macro moves each partition onto the pins' tracks,
# which widened the channels between them to 10.26 to 10.31 um, so each partition after the first of a side is
# moved west by the excess until its channel is at most channel_width
set dbu [$block getDbUnitsPerMicron]
proc place_partition {name x orientation west_edge} {
  global channel_width dbu margin block
  set inst [$block findInst $name]
  for {set try 0} {$try < 8} {incr try} {
    if {$try > 0} { $inst setPlacementStatus PLACED }
    place_macro -macro_name $name -location [list $x $margin] -orientation $orientation
    if {$west_edge < 0} { break }
    set gap [expr {([[$inst getBBox] xMin] - $west_edge) / double($dbu)}]
    if {$gap <= $channel_width + 1e-6} { break }
    set x [expr {$x - ($gap - $channel_width) - 0.01 * $try}]
  }
  if {$west_edge >= 0 && $gap > $channel_width + 1e-6} {
    error [format "floorplan: the channel west of %s is %.3f um, above %.1f" $name $gap $channel_width]
  }
  return [[$inst getBBox] xMax]
}
set x $margin
set edge -1
foreach name $partitions_west {
  set edge [place_partition $name $x R0 $edge]
  set x [expr {$edge / double($dbu) + $channel_width}]
}
set slot_west $x
set slot_east [expr {$slot_west + $slot_width}]
set x [expr {$slot_east + $channel_width}]
set edge -1
foreach name $partitions_east {
  set edge [place_partition $name $x MY $edge]
  set x [expr {$edge / double($dbu) + $channel_width}]
}

# Place the SRAMs in two rows of five, back to back in pairs, with their pin edges on the three logic columns
set block_west [snap [expr {($slot_west + $slot_east - $sram_block_width) / 2}] $site_width]
set orientations {{MY R0 MY R0 MY} {R180 MX R180 MX R180}}
set offsets [list 0 [expr {$sram_width + $west_column}] [expr {2 * $sram_width + $west_column}] \
  [expr {3 * $sram_width + $west_column + $middle_column}] [expr {4 * $sram_width + $west_column + $middle_column}]]
set y $margin
foreach row $sram_rows row_orientations $orientations {
  foreach name $row offset $offsets orientation $row_orientations {
    place_macro -macro_name $name -location [list [expr {$block_west + $offset}] $y] -orientation $orientation
  }
  set y [expr {$y + $sram_height}]
}

# Keep cells off a halo round each SRAM, where its pins and grid need room
foreach row $sram_rows {
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# Keep cells further off the pin edges that face the middle logic column, where the pins of four SRAMs leave on M4
# and the detailed route ran short of tracks within 1 um of the pending-write buffer's pin edge
set middle_pins_west [expr {$block_west + 3 * $sram_width + $west_column}]
set middle_pins_east [expr {$middle_pins_west + $middle_column}]
create_blockage -soft -region [list [expr {$middle_pins_west + $macro_halo}] $margin \
  [expr {$middle_pins_west + $macro_halo + $middle_column_pin_keepout}] [expr {$margin + 2 * $sram_height}]]
create_blockage -soft -region [list [expr {$middle_pins_east - $macro_halo - $middle_column_pin_keepout}] $margin \
  [expr {$middle_pins_east - $macro_halo}] [expr {$margin + 2 * $sram_height}]]

# Hold the middle logic column, from the SRAM block's north edge to the mesh edge, to a lower density, where the
# wires of the four SRAMs' pins that it faces leave the block
set middle_west [expr {$block_west + 3 * $sram_width + $west_column - $middle_column_margin}]
set middle_east [expr {$block_west + 3 * $sram_width + $west_column + $middle_column + $middle_column_margin}]
create_blockage -region [list $middle_west [expr {$margin + 2 * $sram_height}] $middle_east [expr {$margin + $core_height}]] \
  -max_density $middle_column_density

# Draw the core slot as a region, to which placement holds the slot's cells
set slot_region [odb::dbRegion_create $block core_slot]
odb::dbBox_create $slot_region [expr {round($slot_west * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round($slot_east * $dbu)}] [expr {round(($margin + $core_height) * $dbu)}]

# Record what bounds the outline, for the floorplan check
set report [open $build_dir/floorplan.rpt w]
puts $report "slot_width_um $slot_width"
puts $report "slot_span_um $slot_west $slot_east"
puts $report "slot_bound $slot_bound"
puts $report "corridor_um $corridor"
puts $report "core_um $core_width $core_height"
close $report

write_db $build_dir/1_floorplan.odb
