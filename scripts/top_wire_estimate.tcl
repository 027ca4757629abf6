# Estimated wires of the placed top

# Name the inputs, and fail on any that is missing
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set checks_dir [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build_root/checks"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_64x256.lef $build_root/raim_channel/raim_channel.lef
set liberty_files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]
lappend liberty_files $platform/lib/NLDM/fakeram7_64x256.lib $build_root/raim_channel/raim_channel_slow.lib
set layout $build_root/raim_top/placed.def
set output $checks_dir/flat/raim_top_placed.spef
foreach file [concat $lef_files $liberty_files [list $layout]] {
  if {![file readable $file]} {
    puts "wire_estimate: FAIL: missing input $file"
    exit 1
  }
}

# Read the placed top with the partition's abstract
foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
puts "wire_estimate: reading $layout"
read_def $layout

# Estimate each net from its placement with the kit's wire values, and write them out
source $platform/setRC.tcl
file mkdir [file dirname $output]
estimate_parasitics -placement -spef_file $output
puts "wire_estimate: wrote $output"
puts "wire_estimate: PASS"
