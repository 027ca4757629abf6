# Timing session of one level

# Name the level, mode, corner and layout stage
foreach name {LEVEL MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "timing: FAIL: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set checks_dir [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build_root/checks"}]
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "final"}]
set partition raim_channel
set partition_dir $build_root/$partition
set level_dir $build_root/$level
puts "timing: $level, mode $mode, corner $corner"

# List the inputs, and fail on any that is missing
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach flavour {RVT LVT SLVT} {
  lappend liberty_files $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files [lindex [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
  }
}
set sdc constraints/$level.$mode.sdc
set netlists {}
set wire_files {}
if {$level eq $partition} {
  lappend netlists $level_dir/final.v
  lappend wire_files $level_dir/final.spef
} elseif {$level eq "raim_top"} {
  lappend liberty_files $liberty_dir/fakeram7_64x256.lib
  lappend netlists $level_dir/$top_stage.v $partition_dir/final.v
  lappend wire_files [expr {$top_stage eq "final" ? "$level_dir/final.spef" : "$checks_dir/flat/raim_top_placed.spef"}]
  lappend wire_files $partition_dir/final.spef
} else {
  puts "timing: FAIL: unknown level $level"
  exit 1
}
foreach file [concat $liberty_files $netlists $wire_files [list $sdc]] {
  if {$file eq "" || ![file readable $file]} {
    puts "timing: FAIL: missing input [expr {$file eq "" ? "Liberty of corner $corner" : $file}]"
    exit 1
  }
}

# Pin the thread count
if {[llength [info commands set_thread_count]] && [info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read the corner's libraries
foreach file $liberty_files {
  read_liberty $file
}

# Read the netlists, the partition's routed netlist under the top's
foreach file $netlists {
  puts "timing: reading $file"
  read_verilog $file
}
link_design $level

# Find the partition's copies, or the partition itself
set copies [get_cells -quiet -filter "ref_name == $partition" *]
set prefixes [expr {[llength $copies] ? [lmap copy $copies { string cat [get_full_name $copy] / }] : [list ""]}]
if {$level ne $partition && [llength $copies] == 0} {
  puts "timing: FAIL: no copy of $partition in the top's netlist"
  exit 1
}

# Read the extracted wires, each copy's under its instance path
puts "timing: reading [lindex $wire_files 0]"
read_spef [lindex $wire_files 0]
foreach copy $copies {
  puts "timing: reading [lindex $wire_files 1] for [get_full_name $copy]"
  read_spef -path [get_full_name $copy] [lindex $wire_files 1]
}

# Fail where a driver with a load has no wires in what was read, which a wrong or stale wire file gives
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated 0
set unread 0
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} { set pin [sta::get_port_pin [get_ports $name]] }
  if {[llength $pin] != 1} {
    if {[incr unread] <= 5} { puts "timing: cannot find the pin of the report line '$name'" }
    continue
  }
  if {[$pin net] eq "NULL"} { continue }

  # Pass over tie cells, whose constant has no timing, and outputs that drive nothing, such as an adder's unused carry
  set port [$pin liberty_port]
  if {$port ne "NULL" && [$port function] in {0 1}} { continue }
  set pins [[$pin net] connected_pin_iterator]
  set count 0
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  if {$count > 1 && [incr unannotated] <= 5} { puts "timing: no wires read for the net of [get_full_name $pin]" }
}
if {$unannotated || $unread || ![regexp {Found 0 partially} [join $annotation]]} {
  puts "timing: FAIL: $unannotated drivers with loads have no wires, $unread report lines unread,\
    [lsearch -inline -glob $annotation *partially*]"
  exit 1
}

# Read the mode's constraints as the built tree sees them
set clock_tree_built 1
read_sdc $sdc

# Add each copy's mux selection and crossings, which the partition's own constraints hold
if {[llength $copies]} {
  source scripts/flat_constraints.tcl
}
if {$level ne $partition && $top_stage ne "final"} {
  # Keep every clock ideal, because the placed top has no tree yet and its clock nets are single unbuffered nets;
  # the port budgets' mean arrival has propagated them while the constraints were read
  unset_propagated_clock [all_clocks]
  puts "timing: clocks ideal, inside the partitions too, and the top's wires estimated from placement"
} else {
  set_propagated_clock [all_clocks]
}
puts "timing: $level read[expr {[llength $copies] ? " with [llength $copies] copies of the partition" : ""}]"
