# Clock roots

# Trace a clock pin back through buffers, inverters and gates to its root, remembering each net's root
proc clock_root {iterm roots} {
  global clock_root_of_net
  set path {}
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    if {[info exists clock_root_of_net([$net getId])]} { set root $clock_root_of_net([$net getId]) ; break }
    lappend path [$net getId]
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} { set root $port ; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[$inst getName] in $roots} { set root [$inst getName] ; break }
    set iterm ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set iterm $candidate ; break }
    }
    if {$iterm eq ""} { break }
  }
  foreach id $path { set clock_root_of_net($id) $root }
  return $root
}
