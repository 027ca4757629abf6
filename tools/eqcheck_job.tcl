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

# Copy the netlist with its scan outputs made inner wires
set stream [open $opt(netlist)]
set text [read $stream]
close $stream
if {![regsub {(module\s+\S+\s*\([^;]*?)\s*scan_out\s*,} $text {\1} text]} {
  regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text
}
regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
set stream [open $folder/in/net.v w]
puts -nonewline $stream $text
close $stream

# Take the synthesis stages as hints
set stages [file dirname $opt(netlist)]/stages
if {[file isdirectory $stages]} { file copy $stages $folder/in/stages }

# Write the job: every clock counted, all resets held together for a few cycles at the start, as at power-on,
# scan shift held off, and crossings left to the sign-off's own checks
set boxes [expr {[file exists $folder/in/ref.v.boxes] ? ", 'in/ref.v.boxes'" : ""}]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v'$boxes\]"
puts $job "  - \['in/net.v'$boxes\]"
puts $job "verilog_design1_top: '$opt(level)'"
puts $job "verilog_design2_top: '$opt(level)'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_fab, clk_mem_a, clk_mem_b, clk_scan\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {[join [lmap reset $opt(resets) {format "%s: 0" $reset}] {, }]}"
puts $job "reset_cycles: $opt(reset_cycles)"
if {[file isdirectory $folder/in/stages]} { puts $job "hints: \['in/stages'\]" }
puts $job "budget_wall_s: $opt(wall)"
puts $job "threads: $opt(threads)"
puts $job "report_json: 'report.json'"
close $job

# Prove, and pass only on the checker's exit 0
cd $folder
puts "eqcheck job: proving"
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
cd $root
if {$status} {
  puts "eqcheck job: no pass ($message)"
  exit 1
}
set stream [open $folder/pass w]
puts $stream "equivalent"
close $stream
puts "eqcheck job: equivalent"
