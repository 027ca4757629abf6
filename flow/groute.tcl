# Global route

source flow/session.tcl

# Stage defaults, which a level's back-end settings may change
set setup_repair_options {}
set route_repairs {design setup hold}
set route_overflow_allowed 0
source flow/$level/backend.tcl
read_db $build_dir/8_cts.odb
source flow/$level/corners.tcl
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/$level/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with a share of every layer kept back for the detailed router, letting congestion stand so that the stage
# reports the overflow before it fails on it
set_global_routing_layer_adjustment $signal_layers $route_adjustment
utl::teeStringBegin
global_route -congestion_report_file $build_dir/9_groute_congestion.rpt -verbose -allow_congestion
set route_log [utl::teeStringEnd]

# Repair on the routes' wires, and route again what the repair moved
estimate_parasitics -global_routing
global_route -start_incremental
if {"design" in $route_repairs} { repair_design }
if {"setup" in $route_repairs} { repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options }
if {"hold" in $route_repairs} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement
utl::teeStringBegin
global_route -end_incremental
set incremental_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# Check antennas on the routes; the kit's LEF has no antenna rules, so no diodes are planned here
set antennas [check_antennas -report_file $build_dir/9_groute_antennas.rpt]

write_db $build_dir/9_groute.odb
write_guides $build_dir/9_groute.guide
stage_report 9_groute

# Take the overflow of the full route, and that of the routes handed to detailed routing once the incremental route
# has rerouted what the repairs moved, and stop the flow before detailed routing if any is left there
set first_overflow ""
foreach {line horizontal vertical total} [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log] {
  set first_overflow $total
}
if {$first_overflow eq ""} { error "groute: the congestion report was not found" }
set overflow $first_overflow
if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $incremental_log -> edges]} {
  set overflow $edges
} elseif {[regexp {GRT-9012\].* and (\d+) gcell edges short of free tracks} $incremental_log -> edges]} {
  set overflow $edges
}
set report [open $build_dir/9_groute.rpt a]
puts $report "overflow_first_route $first_overflow"
puts $report "overflow $overflow"
puts $report "antenna_violations $antennas"
close $report
puts "groute: overflow $overflow ($first_overflow in the full route), antenna violations $antennas"
if {$overflow > $route_overflow_allowed} {
  error "groute: $overflow gcell edges overflow, so detailed routing would not close"
}
