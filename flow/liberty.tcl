# Slow corner and constraints

# Read the slow corner, the SRAM and the partitions' placed views
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $liberty_dir/fakeram7_64x256.lib
foreach block $hardened_blocks {
  read_liberty $build_root/$block/${block}_slow.lib
}
