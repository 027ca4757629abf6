# Tap cells

source flow/session.tcl
read_db $build_dir/2_pins.odb

# Place taps at the kit's pitch, with rows cut back around blocks and SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

write_db $build_dir/3_tapcells.odb
