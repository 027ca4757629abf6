# Scan chain order by clock branch

# Reorder each chain so that flops on one leaf net of the clock tree follow one another, keeping the chain's ends.
# The location order puts neighbours of different FIFO entries side by side, each behind its own clock gate, and
# their shift paths then miss hold by the skew between the gated branches.
proc reorder_scan_chains {chain_file reordered_file} {
  set block [ord::get_db_block]
  set chains [dict create]
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} { dict lappend chains $chain $name }
  }
  close $stream

  set output [open $reordered_file w]
  set rewired 0
  dict for {chain names} $chains {
    # Group the middle of the chain by leaf net, in the order in which each group first appears
    set groups [dict create]
    foreach name [lrange $names 1 end-1] {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} { error "scan reorder: no flop $name" }
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $name
    }
    set order [list [lindex $names 0]]
    dict for {leaf members} $groups { lappend order {*}$members }
    lappend order [lindex $names end]

    # Join each flop's output to the next flop's shift input
    for {set index 1} {$index < [llength $order]} {incr index} {
      set flop [$block findInst [lindex $order $index]]
      set previous [$block findInst [lindex $order [expr {$index - 1}]]]
      set mux [$block findInst "[$flop getName]_scan_mux"]
      set shift_in [expr {$mux eq "NULL" ? [$flop findITerm SI] : [$mux findITerm A2]}]
      set net [[$previous findITerm QN] getNet]
      if {[$shift_in getNet] ne $net} {
        $shift_in connect $net
        incr rewired
      }
    }
    foreach name $order { puts $output "$chain $name" }
    puts "scan reorder: chain $chain, [llength $order] flops in [dict size $groups] clock groups"
  }
  close $output

  # Remove the buffers and inverters that drove only shift inputs of the old order
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { continue }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  puts "scan reorder: $rewired shift inputs rewired, $removed idle buffers removed"
}
