# Synthesis of one level

# Read the words top=, out=, sdc=, files=, blackbox=, include=, keep=, threads=
array set opt {blackbox {} include {} keep {} sdc_dir /opt/signoff threads 4 slvt_max 0.32 leak_price 0.04}
foreach word $argv {
  set key [string range $word 0 [expr {[string first = $word] - 1}]]
  set opt($key) [string range $word [expr {[string first = $word] + 1}] end]
}
foreach key {top out sdc files} {
  if {![info exists opt($key)]} { error "synth.tcl: $key= is missing" }
}
file mkdir $opt(out)
set_thread_count $opt(threads)
puts "synthesis: $opt(top) into $opt(out)"

# Read the slow corner in RVT, LVT and SLVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib
puts "synthesis: [llength $libraries] Liberty files"

# Bar the kit's cells, and DFFHQx4, which has no scan twin
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
read_liberty -dont_use $barred {*}$libraries
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# Price leaky twins so that SLVT stays a minority
set_layout_estimate -figures [list leak_price $opt(leak_price)]

# Keep registers as written, of the same polarity, for the RTL proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units and the wrappers as modules
if {[llength $opt(keep)]} {
  set_keep_hierarchy {*}$opt(keep)
}

# Read the RTL, with the partitions as black boxes at the top
set read_options [list -top $opt(top)]
foreach dir $opt(include) { lappend read_options -include $dir }
foreach box $opt(blackbox) { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$opt(files)
foreach sdc $opt(sdc) {
  read_sdc -read_dir $opt(sdc_dir) $sdc
}

# Build for the clocks of the constraints
synthesize -effort medium -stages $opt(out)/stages
report_results
report_cell_usage -flat > $opt(out)/synth_cells.rpt
write_netlist $opt(out)/synth.v

# Count the threshold flavours and hold SLVT under its share
set counts [dict create R 0 L 0 SL 0]
set stream [open $opt(out)/synth.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> flavour]} {
    dict incr counts $flavour
  }
}
close $stream
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
puts [format "synthesis: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * $share}]]
if {$share > $opt(slvt_max)} {
  error [format "synthesis: SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $opt(slvt_max)}]]
}
