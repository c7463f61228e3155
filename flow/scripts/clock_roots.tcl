# CLOCK TREES
# Each flop's clock is traced back through buffers, inverters and clock
# gates to one of the root multiplexers, counting inversions on the way.
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName]: clock pin not connected" }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list [$net getName] $inversions] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return [list [$cell getName] $inversions] }
    if {[string match sg13g2_inv* $master]} { incr inversions }
    set pin [$cell findITerm A]
    if {$pin eq "NULL"} { set pin [$cell findITerm CLK] }
    if {$pin eq "NULL"} { error "[$inst getName]: clock passes $master" }
  }
  error "[$inst getName]: clock deeper than 100 cells"
}

