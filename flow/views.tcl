# Kit views

# Read the technology, the cells in three flavours, the SRAM and the routed partitions' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach block $hardened_blocks {
  read_lef $build_root/$block/views/$block.lef
}
