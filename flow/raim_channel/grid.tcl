# Channel partition power grid

source flow/session.tcl
read_db $build_dir/3_tapcells.odb

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run rails on M1 and M2, and straps on M5 that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Check that each supply reaches every cell
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_grid.odb
