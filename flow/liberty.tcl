# Libraries of one corner

# Read one corner, the slow one unless CORNER names another, with the SRAM and the routed partitions' views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_role [dict get {SS slow TT typical FF fast} $corner]
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $liberty_dir/fakeram7_64x256.lib
foreach block $hardened_blocks {
  read_liberty $build_root/$block/views/${block}_${corner_role}.lib
}
