# Constraints and wire values

# Take wire values from the kit, with M8 and M9 given the extraction rules' resistance
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Where a level asks for it, estimate unrouted wires from the extraction rules, which count the coupling between
# crowded wires, in place of the kit's flat values per micron
if {[info exists estimate_from_rules] && $estimate_from_rules} {
  set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# A level's price of timing against area for every repair
if {[info exists optimization_options]} {
  set_opt_config {*}$optimization_options
}

# Bar the kit's cells for repair, and DFFHQx4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Read the main mode's constraints, and hold each query in their folder's files to match something
set unmatched_queries {}
set constraint_folders {}
foreach sdc $::env(SDC) { lappend constraint_folders [file dirname [file normalize $sdc]] }
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [plain_QUERY {*}$args]
    set caller [info frame -1]
    if {[llength $result] == 0 && "-quiet" ni $args && [dict exists $caller file]
        && [file dirname [file normalize [dict get $caller file]]] in $::constraint_folders} {
      lappend ::unmatched_queries "[file tail [dict get $caller file]]:[dict get $caller line]: QUERY $args"
    }
    return $result
  }]
}

# Note the ports that a delay bound starts from, such as asynchronous resets
set delay_bounded_ports {}
rename set_max_delay plain_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[sta::object_type $object] eq "Port"} { lappend ::delay_bounded_ports [get_full_name $object] }
    }
  }
  plain_set_max_delay {*}$args
}

foreach sdc $::env(SDC) {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_max_delay} {
  rename $command {}
  rename plain_$command $command
}
foreach line $unmatched_queries {
  puts "constraints: matches nothing: $line"
}
if {[llength $unmatched_queries]} {
  error "constraints: [llength $unmatched_queries] queries match nothing"
}
