# Stage report

# Write slack by clock and corner, the cell count, area and utilization, and the trees' insertion and skew with the
# partitions' own trees counted from their views
proc stage_report {stage} {
  global build_dir hardened_blocks
  set block [ord::get_db_block]
  set report [open $build_dir/$stage.rpt w]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst [dict create]
      set total [dict create]
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $paths {
        set clock [$path_end endpoint_clock]
        set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        if {![dict exists $total $name]} { dict set total $name 0.0 }
        if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
      }
      foreach name [lsort [dict keys $worst]] {
        puts $report [format "%s %s %s wns_ps %.1f tns_ps %.1f" $check $corner $name \
          [dict get $worst $name] [dict get $total $name]]
      }
    }
  }

  # Count cells without fillers and taps, and the share of SLVT among them; utilization counts the SRAMs over the
  # core less the partitions, as at placement
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  set partition_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $hardened_blocks} {
      set partition_area [expr {$partition_area + $cell_area}]
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + $cell_area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  puts $report [format "utilization_pct %.2f" [expr {100 * ($area + $macro_area) / ($core_area - $partition_area)}]]
  puts $report [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
  close $report

  # Keep the worst paths and the clock figures beside the summary, the partitions' insertion included
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded > $build_dir/${stage}_hold.rpt
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 > $build_dir/${stage}_latency_$corner.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $build_dir/${stage}_latency_$corner.rpt
    report_clock_skew -scenes $corner -include_internal_latency -digits 1 > $build_dir/${stage}_skew_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $build_dir/${stage}_limits.rpt
  set stream [open $build_dir/$stage.rpt]
  puts [read $stream]
  close $stream
}
