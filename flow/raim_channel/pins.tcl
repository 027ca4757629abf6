# Channel partition pins

source flow/session.tcl
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]

# Sort the ports by edge: the PHY below, the top's channel bus above
set south {}
set north {}
set centre {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    dfi_* - rst_ch_n { lappend south $name }
    clk_mem_a - clk_mem_b - clk_scan { lappend centre $name }
    ch_* - clk_fab - rst_fab_n - test_mode - scan_en { lappend north $name }
    scan_in* - scan_out* {
      # Put memory-side chain ends at the south and fabric-side ones at the north
      regexp {\[(\d+)\]} $name -> chain
      if {$chain in [lrange [lindex $scan_chains 0] 1 end]} { lappend south $name } else { lappend north $name }
    }
    default { error "pins: port $name has no edge" }
  }
}
puts "pins: [llength $south] south, [llength $centre] at the centre of the south edge, [llength $north] north"

# Keep the memory clocks in the middle 10 um of the PHY edge
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $centre -region bottom:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

# Keep pins off the supply straps that the grid will run to the top and bottom edges, at the 72 nm that M5 keeps
# from a wide wire, plus half a pin
set strap_clearance [expr {$strap_width / 2 + 0.072 + 0.012}]
set excluded {}
for {set strap [expr {$core_margin + $strap_pitch / 4}]} {$strap < $die_width} {set strap [expr {$strap + $strap_pitch / 2}]} {
  foreach edge {bottom top} {
    lappend excluded -exclude $edge:[format %.3f [expr {$strap - $strap_clearance}]]-[format %.3f [expr {$strap + $strap_clearance}]]
  }
}

# Leave a free track between pins, because a via to each of two pins on neighbouring tracks breaks the cut and
# end-of-line spacing rules, which the detailed router could not clear at the edges
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks \
  {*}$excluded

write_db $build_dir/2_pins.odb
