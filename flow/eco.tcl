# Repair of the routed layout

source flow/session.tcl

# Stage defaults, which a level's back-end settings may change: no rounds leave the routed layout as it is
set routed_repair_rounds 0
set routed_repair_options {}
set detailed_route_options {}
set routed_hold_eco 0
source flow/$level/backend.tcl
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

# Repair setup, hold and the limits on the extracted wires, route what changed again and extract again, round by
# round, undoing a round that loses; late long nets are first routed again on the faster layers
if {$routed_repair_rounds > 0} {
  repair_routed_timing -rounds $routed_repair_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args $detailed_route_options -extract_args [concat -for_timing $extraction_options] {*}$routed_repair_options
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
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    global_route -end_incremental
    detailed_route {*}$detailed_route_options
    extract_parasitics -for_timing {*}$extraction_options
    puts [format "eco: hold %.1f ps before the edit, %.1f ps after, %d cells added" $hold_before \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[llength [$block getInsts]] - [dict size $existing]}]]
  }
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
