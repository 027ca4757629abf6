# Detailed route

source flow/session.tcl

# Stage defaults, which a level's back-end settings may change
set detailed_route_options {}
source flow/$level/backend.tcl
read_db $build_dir/9_groute.odb
read_guides $build_dir/9_groute.guide
source flow/$level/corners.tcl
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/$level/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the guides within the partition's layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build_dir/10_droute_drc.rpt -verbose 1 \
  {*}$detailed_route_options

# Count what the router's checker still finds, and the wiring faults
utl::teeStringBegin
detailed_route -check_only
set check_log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $check_log -> markers]} { error "droute: the router's check gave no count" }
set wiring [check_wiring]
set antennas [check_antennas -report_file $build_dir/10_droute_antennas.rpt]

write_db $build_dir/10_droute.odb

# Time the routed wires by extraction
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
stage_report 10_droute
set report [open $build_dir/10_droute.rpt a]
puts $report "router_violations $markers"
puts $report "wiring_faults $wiring"
puts $report "antenna_violations $antennas"
close $report
puts "droute: $markers violations, $wiring wiring faults, $antennas antenna violations"
