# Slow and fast libraries

# Read the slow corner for setup and the fast one for hold, each as a corner of its own, with the SRAM's typical
# view in both and each routed partition's view of the corner
define_corners slow fast
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner_name corner} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner_name $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner_name \
        [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
  }
  read_liberty -corner $corner_name $liberty_dir/fakeram7_64x256.lib
  foreach block $hardened_blocks {
    read_liberty -corner $corner_name $build_root/$block/views/${block}_$corner_name.lib
  }
}
