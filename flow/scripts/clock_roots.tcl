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


# CLOCK FANOUT
# The tree builder can leave a root driving more cluster buffers than
# Liberty's fanout limit allows. Such a net is split under copies of its
# driver, each taking neighbouring loads, which adds one equal stage to
# every sink below it.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "NULL" || [llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    set keyed {}
    foreach load $loads {
      set box [[$load getInst] getBBox]
      lappend keyed [list [$box xMin] [$box yMin] $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + $limit - 1) / $limit}]
    if {$groups > $limit} { error "[$net getName]: $groups groups exceed the fanout limit" }
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] \
        [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
      set name [$net getName]_split_$group
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      foreach member $members {
        set load [lindex $member 2]
        $load disconnect
        $load connect $branch
      }
    }
    incr count
  }
  return $count
}
