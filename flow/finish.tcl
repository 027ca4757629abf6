# Fill, final checks and hand-off files

source flow/session.tcl

# Stage defaults, which a level's back-end settings may change
set block_layouts {}
set empty_layouts {}
source flow/$level/backend.tcl
read_db $build_dir/10_eco.odb
source flow/$level/corners.tcl
set clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/$level/report.tcl

# Fill every gap in the rows, and join the fillers' supply pins
filler_placement $filler_cells
global_connect

# Check the placement, the supplies, the wiring and the rules once more
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set wiring [check_wiring]
drt::check_drc -output_file $build_dir/11_finish_drc.rpt
set stream [open $build_dir/11_finish_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $build_dir/11_finish.odb
file copy -force $build_dir/11_finish.odb $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Stream the layout with the platform's layer map, each cell as an instance of the kit's own layout and each
# hardened block as an instance of its own routed layout
set cell_layouts {}
foreach flavour {R L SL} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set gds_options {}
if {[llength $empty_layouts]} { lappend gds_options -allow_empty [join $empty_layouts |] }
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_layouts $block_layouts] {*}$gds_options $build_dir/final.gds

# Extract the routed wires, write them for the views, and time them. Where the detailed route left violations, keep
# the extraction despite the shorts among them, so that the layout still gets its SPEF and views; the router's
# count in the reports and sign-off's routing check still fail it
set stream [open $build_dir/10_eco.rpt]
regexp {router_violations (\d+)} [read $stream] -> routed_violations
close $stream
set extraction_options [expr {$routed_violations > 0 ? "-allow_connection_faults" : ""}]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics {*}$extraction_options
write_spef $build_dir/final.spef
extract_parasitics -for_timing {*}$extraction_options
stage_report 11_finish
set report [open $build_dir/11_finish.rpt a]
puts $report "wiring_faults $wiring"
puts $report "router_violations $markers"
close $report
