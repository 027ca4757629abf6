# Top level pins

source flow/session.tcl
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Put each port that is wired straight to one partition pin on the die edge in line with that pin
set facing 0
set others {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set targets {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} { lappend targets $iterm }
    }
  }
  if {[llength $targets] != 1} { lappend others [$bterm getName] ; continue }
  set target [lindex $targets 0]
  set box [$target getBBox]
  set layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set partition_box [[$target getInst] getBBox]
  if {([$box yMin] + [$box yMax]) / 2 > ([$partition_box yMin] + [$partition_box yMax]) / 2} {
    set y $die_height
  } else {
    set y 0
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
  incr facing
}
puts "pins: $facing ports in line with partition pins"

# Sort the others: fabric port and its clock on the mesh edge, memory clocks and test ports at the PHY edge's centre
set middle [expr {$die_width / 2.0}]
set north {}
set south_centre {}
set north_centre {}
foreach name $others {
  switch -glob -- $name {
    fab_* { lappend north $name }
    clk_fab - rst_fab_n - test_mode { lappend north_centre $name }
    clk_mem_* - clk_scan - scan_* - rst_ch_n* { lappend south_centre $name }
    default { error "pins: port $name has no edge" }
  }
}
puts "pins: [llength $north] on the mesh edge, [llength $north_centre] at its centre, [llength $south_centre] at the centre of the PHY edge"
set_io_pin_constraint -pin_names $north_centre -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names $south_centre -region bottom:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

write_db $build_dir/2_pins.odb
