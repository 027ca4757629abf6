# Scan flop swap

source flow/session.tcl
read_db $build_dir/4_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the shift enable, and make its complement for the muxes of flops with a clear or preset
set scan_en [[$block findBTerm scan_en] getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
set scan_en_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_en
[$inverter findITerm Y] connect $scan_en_n

# Leave out of the chains the flops of the clock mux's own sources
source flow/clock_roots.tcl
set chain_roots {}
foreach entry $scan_chains { lappend chain_roots [lindex $entry 0] }
set swapped 0
set muxed 0
set left 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && [clock_root [$inst findITerm CLK] $chain_roots] in $scan_unchained_roots} {
    incr left
    continue
  }

  # Swap a plain flop for its scan twin, pin for pin
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
    continue
  }

  # Put a scan mux before a flop with a clear or preset, which has no scan twin
  if {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    $data disconnect
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_${flavour}] ${name}_scan_mux]
    set mux_net [odb::dbNet_create $block ${name}_scan_d]
    [$mux findITerm Y] connect $mux_net
    $data connect $mux_net
    [$mux findITerm A1] connect $scan_en
    [$mux findITerm B1] connect $scan_en_n
    [$mux findITerm B2] connect $data_net
    incr muxed
    continue
  }

  if {[string match DFF* $master_name] || [string match DH* $master_name] || [string match DL* $master_name]} {
    error "scan swap: $name is a $master_name, which has no scan form here"
  }
}
global_connect
puts "scan swap: $swapped flops swapped, $muxed flops with a clear or preset given a mux, $left flops of the mux's sources left out"

write_db $build_dir/5_scan_swap.odb
