# Cell mix and utilization check

# Name the level and its layout, and fail on any input that is missing
if {![info exists ::env(LEVEL)]} {
  puts "cell_mix: FAIL: LEVEL is not set"
  exit 1
}
set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set checks_dir [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build_root/checks"}]
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]
set partition raim_channel
set layout $build_root/$level/$stage.def
set placement_report $build_root/$level/place.rpt
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# The top's final layout holds the routed partition's abstract, a placed layout the placed one's
if {$level ne $partition} {
  set partition_lef [expr {$stage eq "final" ? "$build_root/$partition/views/$partition.lef" : "$build_root/$partition/$partition.lef"}]
  lappend lef_files $platform/lef/fakeram7_64x256.lef $partition_lef
}
foreach file [concat $lef_files [list $layout $placement_report]] {
  if {![file readable $file]} {
    puts "cell_mix: FAIL: missing input $file"
    exit 1
  }
}

# Limits
set slvt_limit 32.0
set utilization_target 52.0
set utilization_tolerance 1.0
set channel_limit 10.0
set failures 0

proc verdict {name ok detail} {
  puts [format "cell_mix: %-22s %-4s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Read the layout
foreach file $lef_files {
  read_lef $file
}
puts "cell_mix: reading $layout"
read_def $layout
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count standard cells by threshold flavour, from the master's suffix, with and without the physical-only cells
set counts [dict create]
set area [dict create logic 0.0 physical 0.0 macro 0.0 partition 0.0]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set area macro [expr {[dict get $area macro] + $cell_area}]
    if {[$master getName] eq $partition} { dict set area partition [expr {[dict get $area partition] + $cell_area}] }
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "cell_mix: FAIL: [$inst getName] has master [$master getName], of no known threshold flavour"
    incr failures
    continue
  }

  # Take spacers (fill and decap) and well taps as physical-only
  set kind [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ? "physical" : "logic"}]
  dict incr counts $kind,$flavour
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}
foreach kind {logic physical} {
  foreach flavour {R L SL} {
    if {![dict exists $counts $kind,$flavour]} { dict set counts $kind,$flavour 0 }
  }
}
set logic [expr {[dict get $counts logic,R] + [dict get $counts logic,L] + [dict get $counts logic,SL]}]
set physical [expr {[dict get $counts physical,R] + [dict get $counts physical,L] + [dict get $counts physical,SL]}]
puts "cell_mix: logic cells $logic (RVT [dict get $counts logic,R], LVT [dict get $counts logic,L],\
  SLVT [dict get $counts logic,SL]), fill, decap and tap cells $physical (SLVT [dict get $counts physical,SL])"
if {$logic == 0} {
  puts "cell_mix: FAIL: no standard cells in $layout"
  exit 1
}

# Hold the SLVT share both of the logic cells and of every standard cell, since the limit does not say which
set logic_share [expr {100.0 * [dict get $counts logic,SL] / $logic}]
set all_share [expr {100.0 * ([dict get $counts logic,SL] + [dict get $counts physical,SL]) / ($logic + $physical)}]
verdict slvt_logic [expr {$logic_share <= $slvt_limit}] [format "%.2f%% of logic cells, limit %.0f%%" $logic_share $slvt_limit]
verdict slvt_all [expr {$all_share <= $slvt_limit}] [format "%.2f%% of all standard cells, limit %.0f%%" $all_share $slvt_limit]

# Write this level's counts for the whole block's share at the top
file mkdir $checks_dir/cell_mix
set stream [open $checks_dir/cell_mix/$level.counts w]
puts $stream "logic $logic slvt [dict get $counts logic,SL] all [expr {$logic + $physical}]\
  all_slvt [expr {[dict get $counts logic,SL] + [dict get $counts physical,SL]}]"
close $stream

# Add the partitions' own cells at the top, one set for each copy
set copies [lmap inst $macros { expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]} }]
if {[llength $copies]} {
  set partition_counts $checks_dir/cell_mix/$partition.counts
  if {![file readable $partition_counts]} {
    puts "cell_mix: FAIL: missing $partition_counts, which the partition's own run writes"
    exit 1
  }
  set stream [open $partition_counts]
  set inner [read $stream]
  close $stream
  set copy_count [llength $copies]
  set block_logic [expr {$logic + $copy_count * [dict get $inner logic]}]
  set block_slvt [expr {[dict get $counts logic,SL] + $copy_count * [dict get $inner slvt]}]
  set block_share [expr {100.0 * $block_slvt / $block_logic}]
  verdict slvt_block [expr {$block_share <= $slvt_limit}] \
    [format "%.2f%% of the logic cells of the top and %d copies of the partition, limit %.0f%%" $block_share $copy_count $slvt_limit]
}

# Hold the utilization that the placement measured at its start to the target
set stream [open $placement_report]
set report [read $stream]
close $stream
if {![regexp {utilization_start_pct ([\d.]+)} $report -> start]} {
  puts "cell_mix: FAIL: $placement_report gives no utilization at the start of placement"
  exit 1
}
verdict utilization_start [expr {abs($start - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% at the start of placement, target %.0f%% within %.0f point" $start $utilization_target $utilization_tolerance]

# Report the layout's own utilization of the core less the partitions, with the SRAMs as used area
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $micron / $micron - [dict get $area partition]}]
set used [expr {[dict get $area logic] + [dict get $area macro] - [dict get $area partition]}]
puts [format "cell_mix: utilization of the %s layout %.2f%% with logic cells and SRAMs, %.2f%% with fill, decap and taps too" \
  $stage [expr {100.0 * $used / $free}] [expr {100.0 * ($used + [dict get $area physical]) / $free}]]

# Measure the channels between partitions that stand side by side with no other macro between them
if {[llength $copies]} {
  set widest 0.0
  set widest_pair ""
  foreach left $copies {
    set left_box [$left getBBox]
    set nearest ""
    foreach right $copies {
      set right_box [$right getBBox]
      if {[$right_box xMin] < [$left_box xMax] || [$right_box yMin] >= [$left_box yMax] || [$right_box yMax] <= [$left_box yMin]} { continue }
      if {$nearest eq "" || [$right_box xMin] < [[$nearest getBBox] xMin]} { set nearest $right }
    }
    if {$nearest eq ""} { continue }
    set gap_west [$left_box xMax]
    set gap_east [[$nearest getBBox] xMin]
    set between 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box xMin] < $gap_east && [$box xMax] > $gap_west && [$box yMin] < [$left_box yMax] && [$box yMax] > [$left_box yMin]} {
        incr between
      }
    }
    if {$between} { continue }
    set gap [expr {double($gap_east - $gap_west) / $micron}]
    puts [format "cell_mix: channel between %s and %s %.2f um" [$left getName] [$nearest getName] $gap]
    if {$gap > $widest} { set widest $gap; set widest_pair "[$left getName] and [$nearest getName]" }
  }
  if {$widest_pair eq ""} {
    puts "cell_mix: FAIL: no channel between partitions found"
    incr failures
  } else {
    verdict channels [expr {$widest <= $channel_limit}] [format "widest %.2f um, between %s, limit %.0f um" $widest $widest_pair $channel_limit]
  }
}

puts "cell_mix: $level $stage: $failures failed"
if {$failures} {
  puts "cell_mix: FAIL"
  exit 1
}
puts "cell_mix: PASS"
