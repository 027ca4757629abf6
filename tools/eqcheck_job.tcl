# Equivalence job

# Read the words level=, folder=, netlist=, files=, blackbox=, wall=, threads=
array set opt {blackbox {} wall 1500 threads 4 resets {rst_fab_n rst_ch_n} reset_cycles 16}
foreach word $argv {
  set split [string first = $word]
  set opt([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach key {level folder netlist files} {
  if {![info exists opt($key)]} { error "eqcheck job: $key= is missing" }
}

# Work in the real folder, with the inputs one folder below, since the checker refuses links
set folder [file normalize $opt(folder)]
file delete -force $folder
file mkdir $folder/in
set root [pwd]
puts "eqcheck job: $opt(level) in $folder"

# List the slow corner's libraries, as synthesis read them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib

# Write the reference from the RTL, without the scan outputs that only the layout drives
set reference [list gatesyn ref --top $opt(level) -o $folder/in/ref.v --remove-port scan_out]
foreach library $libraries { lappend reference --lib $library }
foreach box $opt(blackbox) { lappend reference --blackbox $box }
puts "eqcheck job: writing the reference"
exec {*}$reference {*}$opt(files) >@ stdout 2>@ stderr

# Copy a netlist with its scan outputs made inner wires
proc copy_without_scan_outputs {from to} {
  set stream [open $from]
  set text [read $stream]
  close $stream
  if {![regsub {(module\s+raim_\w+\s*\([^;]*?)\s*scan_out\s*,} $text {\1} text]} {
    regsub {(module\s+raim_\w+\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text
  }
  regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
  set stream [open $to w]
  puts -nonewline $stream $text
  close $stream
}
set synthesized [file dirname $opt(netlist)]/synth.v
copy_without_scan_outputs $synthesized $folder/in/synth.v
copy_without_scan_outputs $opt(netlist) $folder/in/placed.v

# Take the synthesis stages as hints
set stages [file dirname $opt(netlist)]/stages
if {[file isdirectory $stages]} { file copy $stages $folder/in/stages }

# Write a job: every clock counted, scan shift held off, and crossings left to the sign-off's own checks
proc write_job {file golden candidate extra} {
  global opt libraries folder
  set boxes [expr {[file exists $folder/in/ref.v.boxes] ? ", 'in/ref.v.boxes'" : ""}]
  set job [open $folder/$file w]
  puts $job "input_paths:"
  puts $job "  - \['$golden'$boxes\]"
  puts $job "  - \['$candidate'$boxes\]"
  puts $job "verilog_design1_top: '$opt(level)'"
  puts $job "verilog_design2_top: '$opt(level)'"
  puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
  puts $job "clock: \[clk_fab, clk_mem_a, clk_mem_b, clk_scan\]"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "budget_wall_s: $opt(wall)"
  puts $job "threads: $opt(threads)"
  puts $job "report_json: '[file rootname $file].json'"
  foreach line $extra { puts $job $line }
  close $job
}

# Prove the synthesized netlist against the RTL, guided by the stages, and the placed netlist against the
# synthesized one register by register, since scan swap, stitching and repair keep every register's name.
# The first holds all resets low together for a few cycles at the start, as at power-on, since without that
# no relation between free registers was found.
set hints [expr {[file isdirectory $folder/in/stages] ? [list "hints: \['in/stages'\]"] : {}}]
set reset [list "reset: {[join [lmap reset $opt(resets) {format "%s: 0" $reset}] {, }]}" "reset_cycles: $opt(reset_cycles)"]
write_job synthesis.yaml in/ref.v in/synth.v [list "mode: replace" "golden_x: free" "coarse_cells: true" {*}$reset {*}$hints]
write_job layout.yaml in/synth.v in/placed.v [list "registers: paired" "polarity: same"]

# Pass only where the checker exits 0 on both
cd $folder
foreach job {synthesis layout} {
  puts "eqcheck job: proving $job"
  set started [clock seconds]
  if {[catch {exec eqcheck --config $job.yaml >@ stdout 2>@ stderr} message]} {
    cd $root
    puts "eqcheck job: $job has no pass ($message)"
    exit 1
  }
  puts "eqcheck job: $job equivalent in [expr {[clock seconds] - $started}] s"
}
cd $root
set stream [open $folder/pass w]
puts $stream "equivalent"
close $stream
puts "eqcheck job: the placed netlist equals the RTL"
