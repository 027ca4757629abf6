# Channel partition floorplan

source flow/session.tcl
source flow/views.tcl
read_verilog $::env(NETLIST)
link_design $top_module
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width 0.054

# Count cell area, and what the scan flops will add
set cell_area 0.0
set scan_growth 0.0
set scan_flop_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getArea] / double($dbu * $dbu)}]
set scan_mux_area [expr {[[[ord::get_db] findMaster AO22x1_ASAP7_75t_R] getArea] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFASR* [$master getName]]} {
    set scan_growth [expr {$scan_growth + $scan_mux_area}]
  } elseif {[string match DFF*QN* [$master getName]]} {
    set scan_growth [expr {$scan_growth + max(0.0, $scan_flop_area - $area)}]
  }
}

# Size the core for the start utilization, taps included (one site in every tap pitch)
set tap_share [expr {2 * 0.108 / $tap_distance}]
set core_area [expr {($cell_area + $scan_growth) / $utilization / (1.0 - $tap_share)}]
set core_height [expr {$row_height * round(sqrt($core_area * $core_aspect) / $row_height / 2) * 2}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "floorplan: cells %.0f um2, scan adds %.0f um2, core %.3f x %.3f um" \
  $cell_area $scan_growth $core_width $core_height]

# Make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build_dir/1_floorplan.odb
