# Top level power grid

source flow/session.tcl
read_db $build_dir/3_tapcells.odb

# Join every supply pin, the partitions' and SRAMs' too, to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run rails on M1 and M2, straps on M5, and the mesh on M8 and M9, whose straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing [expr {$rail_strap_pitch / 2 - $rail_strap_width}] \
  -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the stacks above M5 as the kit's rules ask, which pdngen's default arrays break, and keep each
# stack from M5 to M8 within $stack_rows rows of cuts, so that its M6 pad stays under M6's widest allowed shape and its
# V7 cuts stay inside the M8 strap's edges with M7 around them (a stack as tall as the 1.6 um M8 strap breaks both)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop from the M8 straps onto each partition's M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hardened_blocks -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

# Cross each SRAM with M5 straps onto its M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $rail_strap_width -spacing [expr {$rail_strap_pitch / 4 - $rail_strap_width}] \
  -pitch [expr {$rail_strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
pdngen

# Check that each supply reaches every cell
check_power_grid -net VDD
check_power_grid -net VSS

# List the feed points for sign-off: under each bump pad of the package's array, a point on every M9 strap of the
# bump's net that crosses the pad, so that the drop counts the straps' own resistance from the bumps on
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int([$die dx] / $dbu / $bump_pitch)}]
set rows [expr {int([$die dy] / $dbu / $bump_pitch)}]
set first_x [expr {([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2}]

# Put the bump columns midway between a VDD and a VSS strap, so that every pad covers one strap of each net
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { set strap [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] ; break }
  }
  if {$strap ne ""} { break }
}
set phase [expr {$strap + $upper_strap_pitch / 4}]
set first_x [expr {$phase + $upper_strap_pitch * round(($first_x - $phase) / $upper_strap_pitch)}]
set first_y [expr {([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) <= $bump_pad / 2 && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $y]
        }
      }
    }
  }
}
set stream [open $build_dir/power_sources.toml w]
dict for {net points} $sources {
  puts $stream "sources.$net = \[[join $points {, }]\]"
  puts "grid: [llength $points] feed points of $net under [expr {$rows * $columns}] bumps of ${bump_pitch} um pitch"
}
close $stream

write_db $build_dir/4_grid.odb
