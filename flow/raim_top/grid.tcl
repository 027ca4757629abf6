# Top level power grid

source flow/session.tcl
read_db $build_dir/3_tapcells.odb

# Join every supply pin, the partitions' and SRAMs' too, to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run rails on M1 and M2, straps on M5, and the mesh on M8 and M9, whose straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing [expr {$rail_strap_pitch / 2 - $rail_strap_width}] \
  -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the stacks above M5 as the kit's rules ask, which pdngen's default arrays break
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop from the M8 straps onto each partition's M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hardened_blocks -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

# Cross each SRAM with M5 straps onto its M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $rail_strap_width -spacing [expr {$rail_strap_pitch / 4 - $rail_strap_width}] \
  -pitch [expr {$rail_strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}
pdngen

# Check that each supply reaches every cell
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_grid.odb
