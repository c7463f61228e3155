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


# LEAF BALANCING
# The tree builder balances a clock gate's input against plain registers,
# without the gate and the tree below it, so gated registers come late and
# plain ones early. A leaf whose registers all end earlier than the latest
# register by more than the threshold gets a buffer ahead of its driver,
# round by round. Only leaves that drive registers alone are padded.
proc dummy_clock_load {iterm} {
  set inst [$iterm getInst]
  if {![string match sg13g2_inv* [[$inst getMaster] getName]]} { return 0 }
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}

proc balance_clock_leaves {root_pattern cell threshold rounds} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set sinks {}
    set leaves [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set pin [$inst findITerm A_CLK]
        if {$pin eq "NULL"} continue
        set name A_CLK
      } elseif {[$inst findITerm SCD] ne "NULL"} {
        set pin [$inst findITerm CLK]
        set name CLK
        if {![string match $root_pattern [lindex [clock_root $inst] 0]]} continue
      } else {
        continue
      }
      if {[$pin getNet] eq "NULL"} continue
      set arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
      lappend sinks $pin
      dict lappend leaves [$pin getNet] [list $pin $arrival]
    }
    set latest_sink [tcl::mathfunc::max {*}[lmap leaf [dict values $leaves] {
      tcl::mathfunc::max {*}[lmap entry $leaf { lindex $entry 1 }] }]]
    if {$round == 0} { set target $latest_sink }

    set padded 0
    dict for {net entries} $leaves {
      set driver NULL
      set pure 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {$iterm ni $sinks && ![dummy_clock_load $iterm]} {
          set pure 0
        }
      }
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {[string match sg13g2_mux2* [[$driver_inst getMaster] getName]]} continue
      set latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
      if {$target - $latest <= $threshold} continue

      # A leaf is delayed whole. Where the net also feeds further buffers,
      # only its early registers move behind the new buffer.
      if {$pure} {
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} { set input [$driver_inst findITerm CLK] }
        set loads [get_pins [$driver_inst getName]/[[$input getMTerm] getName]]
        set moved [list $input]
        set box [$driver_inst getBBox]
      } else {
        set loads {}
        set moved {}
        foreach entry $entries {
          if {$target - [lindex $entry 1] > $threshold} {
            set pin [lindex $entry 0]
            lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
            lappend moved $pin
          }
        }
        set box [[[lindex [lindex $entries 0] 0] getInst] getBBox]
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      [[lindex $moved 0] getNet] setSigType CLOCK
      incr inserted
      incr padded
    }
    puts [format "leaf balancing round %d: latest sink %.3f ns, %d leaves padded" $round $latest_sink $padded]
    if {!$padded} break
  }
  return $inserted
}


# WIDE CLOCK NETS
# A gated tree whose registers lie in two places can end in a branch that
# reaches both, a millimetre of wire on one driver. The loads of such a net
# are grouped by squares of the given size. The driver keeps the first group
# and a copy of it beside each other group takes the same input, so that no
# sink gets a further stage. Only buffers are copied.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set size [ord::microns_to_dbu $limit]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
        if {[[$iterm getInst] findITerm SCD] ne "NULL"} { incr registers }
      }
    }
    if {$driver eq "NULL" || !$registers} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]]} continue
    set xs {}
    set ys {}
    foreach load $loads {
      set box [[$load getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $size} continue

    set groups [dict create]
    foreach load $loads x $xs y $ys {
      dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" [list $load $x $y]
    }
    if {[dict size $groups] < 2} continue
    set input [[[$driver getInst] findITerm A] getNet]
    set part 0
    dict for {key members} $groups {
      if {$part == 0} {
        incr part
        continue
      }
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set name [$net getName]_part_$part
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $input
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $branch
      }
      incr part
    }
    puts [format "clock net %s spans %.0f um: %d parts" [$net getName] [ord::dbu_to_microns $span] $part]
    incr count
  }
  return $count
}


# FAR SINKS
# Where a gated tree's registers lie in two groups far apart, the tree
# builder's H-tree can give a branch of one group a few registers of the
# other. In run 16's top the fill clock's registers stand at x = 420 to
# 1,000 um and 2,270 to 2,530 um; two leaves of the west half, at x =
# 1,300 um, drove twelve registers at x = 2,280 to 2,410 um, a millimetre
# away, and once routed those twelve were the chip's latest core_clk sinks
# (3.43 ns at the slow corner, the next latest 3.26 ns). A register that
# lies further than the given span from its leaf's driver moves, under the
# given root, to the nearest leaf of the same clock gate or root, with the
# same number of inversions, whose driver lies within that span, whose net
# has room under the fanout limit, and whose driver's output comes within
# a window (ns) of the median leaf of that gate or root. Leaves and
# branches left with no load but the tree builder's dummy loads are
# removed. Returns the number of registers moved.
proc clock_domain {inst} {
  set pin [$inst findITerm CLK]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { return [list [[$pin getNet] getName] $inversions] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master] || [string match sg13g2_slgcp* $master]} {
      return [list [$cell getName] [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv* $master]} { incr inversions }
    set pin [$cell findITerm A]
    if {$pin eq "NULL"} { error "[$inst getName]: clock passes $master" }
  }
  error "[$inst getName]: clock deeper than 100 cells"
}

proc manhattan {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  return [expr {abs([$p xMin] - [$q xMin]) + abs([$p yMin] - [$q yMin])}]
}

proc rehome_far_sinks {root_pattern span limit window} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $span]
  # Leaves: clock nets that a buffer drives and that reach registers.
  estimate_parasitics -placement
  set leaves [dict create]
  set domain_arrivals [dict create]
  set sinks {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    if {![string match $root_pattern [lindex [clock_root $inst] 0]]} continue
    if {![dict exists $leaves $net]} {
      set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
      set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
      dict set leaves $net [list [$driver getInst] [clock_domain $inst] $loads $arrival]
      dict lappend domain_arrivals [clock_domain $inst] $arrival
    }
    lappend sinks $inst
  }
  # A leaf takes a moved register only if its driver's output comes within
  # the given window of the median of its domain's leaves: the tree builder
  # also hangs a few registers on inner branches of its tree (run 16's
  # earliest core_clk sink, u_cancel/code_req[2], on a branch of the
  # cancellation unit's gated tree), and those would come early. Registers
  # on such a branch, whose driver's output comes earlier than that window
  # below the median, move by the same rule as far ones.
  set medians [dict create]
  dict for {domain arrivals} $domain_arrivals {
    set arrivals [lsort -real $arrivals]
    dict set medians $domain [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }
  set far {}
  foreach inst $sinks {
    lassign [dict get $leaves [[$inst findITerm CLK] getNet]] driver domain loads arrival
    if {[manhattan $inst $driver] > $reach || $arrival < [dict get $medians $domain] - $window} {
      lappend far $inst
    }
  }
  set moved 0
  foreach inst $far {
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    lassign [dict get $leaves $old] old_driver domain
    set best NULL
    set best_distance [expr {$reach + 1}]
    dict for {net entry} $leaves {
      lassign $entry driver net_domain loads arrival
      if {$net eq $old || $net_domain ne $domain || $loads >= $limit} continue
      if {abs($arrival - [dict get $medians $domain]) > $window} continue
      set distance [manhattan $inst $driver]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} continue
    $clock disconnect
    $clock connect $best
    dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
    dict set leaves $old [lreplace [dict get $leaves $old] 2 2 [expr {[lindex [dict get $leaves $old] 2] - 1}]]
    puts [format "clock sink %s moved from %s to %s, %.0f um from its driver" [$inst getName] \
      [$old getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  # Buffers whose nets are left with dummy loads alone go, up the tree.
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
      set real 0
      set dummies {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dummy_clock_load $iterm]} { lappend dummies [$iterm getInst] } else { incr real }
      }
      if {$real} continue
      foreach dummy $dummies { odb::dbInst_destroy $dummy }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
      incr total
    }
  }
  puts "clock buffers left without loads and removed: $total"
  return $moved
}


# CLOCK GATE HOISTING
# The tree builder gives a clock gate's input the arrival of a register, so
# the gate's own delay and the tree below it make its registers late. Each
# gate whose registers come later on average than the ungated ones moves up
# the tree to the buffer whose output comes that much earlier, as long as
# that net stays within the fanout limit.
proc downstream_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend registers [$inst getName]
      } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $registers
}

proc mean_register_arrival {registers} {
  set total 0.0
  foreach name $registers { set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}] }
  return [expr {$total / [llength $registers]}]
}

proc hoist_clock_gates {root_pattern threshold limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {![string match $root_pattern [lindex [clock_root $inst] 0]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set registers [downstream_registers $output]
    if {![llength $registers]} continue
    lappend gates [list $inst $registers]
    lappend gated {*}$registers
  }
  set gated [lsort -unique $gated]
  set plain {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [lsearch -sorted -exact $gated [$inst getName]] >= 0} continue
    if {[string match $root_pattern [lindex [clock_root $inst] 0]]} { lappend plain [$inst getName] }
  }
  set plain_mean [mean_register_arrival $plain]
  set moved 0
  foreach entry $gates {
    lassign $entry gate registers
    set excess [expr {[mean_register_arrival $registers] - $plain_mean}]
    if {$excess < $threshold} continue
    set clock [$gate findITerm CLK]
    set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $excess}]
    set best NULL
    set net [$clock getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match sg13g2_buf* [[$cell getMaster] getName]]} break
      set net [[$cell findITerm A] getNet]
      if {$net eq "NULL"} break
      set parent [$net getFirstOutput]
      if {$parent eq "NULL"} break
      set arrival [get_property [get_pins [[$parent getInst] getName]/[[$parent getMTerm] getName]] arrival_max_rise]
      if {$arrival < $wanted - $threshold} break
      set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
      if {$loads < $limit} { set best $net }
    }
    if {$best eq "NULL"} continue
    $clock disconnect
    $clock connect $best
    incr moved
    puts [format "clock gate %s moved up to %s, its registers %.3f ns late" [$gate getName] [$best getName] $excess]
  }
  return $moved
}


# EARLY CLOCK GATES
# The counterpart of hoisting: a gate whose registers come earlier on
# average than the ungated ones by more than the threshold gets a buffer
# ahead of its clock pin, one at a time, until its registers' mean lies
# within half a buffer's delay of the ungated mean. In run 16's top the
# cancellation unit's gated registers were the chip's earliest core_clk
# sinks (2.75 ns at the slow corner, the ungated ones 2.88 ns and later).
# Returns the number of buffers inserted.
proc delay_early_clock_gates {root_pattern threshold cell limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set gates {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {![string match $root_pattern [lindex [clock_root $inst] 0]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set registers [downstream_registers $output]
    if {![llength $registers]} continue
    lappend gates [list $inst $registers]
    lappend gated {*}$registers
  }
  set gated [lsort -unique $gated]
  set plain {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [lsearch -sorted -exact $gated [$inst getName]] >= 0} continue
    if {[string match $root_pattern [lindex [clock_root $inst] 0]]} { lappend plain [$inst getName] }
  }
  set inserted 0
  foreach entry $gates {
    lassign $entry gate registers
    set box [$gate getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set step 0.0
    for {set count 0} {$count < $limit} {incr count} {
      set excess [expr {[mean_register_arrival $registers] - [mean_register_arrival $plain]}]
      if {$excess >= -$threshold || ($count > 0 && $excess >= -$step / 2.0)} break
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] -location $location \
        -buffer_name clock_gate_delay_$inserted -net_name clock_gate_delay_net_$inserted
      [[$gate findITerm CLK] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set step [expr {[mean_register_arrival $registers] - [mean_register_arrival $plain] - $excess}]
      incr inserted
      puts [format "clock gate %s delayed by a buffer: its registers %.3f ns early, now %.3f ns" \
        [$gate getName] [expr {-$excess}] [expr {-$excess - $step}]]
    }
  }
  return $inserted
}


# USEFUL SKEW AT CAPTURE LEAVES
# A setup miss whose capturing register sits on a leaf that the tree clocks
# earlier than its latest register is mended by delaying that leaf: a buffer
# goes between the leaf's driver and its registers, round by round. A leaf
# is delayed only by what its own misses need plus the margin, by no more
# than the setup slack left after every one of its registers (so no path
# that starts there breaks), and never past the latest register under the
# same clock root and polarity (clock_root) as the tree left it, so insertion
# and skew stay within the tree's own spread. That ceiling is taken in the
# first round, before any leaf is delayed: measured again in every round, it
# rose with each round's delayed leaves (run 12: leaves delayed in four
# rounds reached 3.46 ns late at the slow corner, where the top's undelayed
# registers end at 3.04 ns, and core_clk skew over the chip read 1.043 ns
# against 0.8 ns). A leaf is delayed once, and only where one buffer's
# delay, the level's eco_skew_step (ns, the buffer on a leaf at the slow
# corner once routed), fits both under the ceiling and in the slack of the
# paths that start at the leaf. The session has no extracted parasitics
# for the nets that it makes, so a delayed leaf reads early in later
# rounds: with the ceiling fixed but leaves delayed again, one u_cancel
# leaf took three buffers and ended 3.51 ns late (trial run 14, where the
# buffers added 0.13 to 0.29 ns each, 0.18 ns on most leaves of seven
# registers). Later rounds take leaves that miss only once others are
# delayed. Hold at the
# delayed registers is left to the hold repair that follows. A leaf with a
# port register on it (exclude, from port_registers) is left alone, since
# sign-off holds port registers within 0.5 ns of their mean clock arrival
# (run 5: the leaf delays put six command decoder port registers 0.544 ns
# late). Where the level's settings give eco_skew_reach, each buffer goes
# into a free stretch of row next to its leaf's driver (free_row_gaps),
# else at the driver: in the top's centre corridor, at 93% of the rows
# filled, 46 of 383 leaf buffers set at their drivers found no site within
# the legalizer's reach once every routed cell was locked (trial J of run 6,
# DPL-0036). A leaf with no free stretch within eco_skew_reach is left
# undelayed and counted. Returns the number of buffers inserted.
proc delay_capture_leaves {cell margin rounds {exclude {}}} {
  set block [ord::get_db_block]
  set inserted 0
  set no_room 0
  set width [[[ord::get_db] findMaster $cell] getWidth]
  # Levels whose settings give no reach keep the buffer at the driver.
  set gaps [info exists ::eco_skew_reach]
  if {$gaps} { free_row_gaps }
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [dict create]
    set roots [dict create]
    if {$round == 0} { set latest [dict create] }
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] eq "NULL"} continue
      set clock [$inst findITerm CLK]
      if {[$clock getNet] eq "NULL"} continue
      set name [$inst getName]
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e20} continue
      if {[catch {clock_root $inst} root]} continue
      if {$round == 0 && (![dict exists $latest $root] || $arrival > [dict get $latest $root])} {
        dict set latest $root $arrival
      }
      dict set roots [$clock getNet] $root
      set d_slack [get_property [get_pins $name/D] slack_max]
      set q_slack [get_property [get_pins $name/Q] slack_max]
      dict lappend leaves [$clock getNet] [list $clock $arrival $d_slack $q_slack]
    }
    set padded 0
    dict for {net entries} $leaves {
      set need 0.0
      set room 1e9
      set leaf_latest 0.0
      foreach entry $entries {
        lassign $entry pin arrival d_slack q_slack
        set need [expr {max($need, $margin - $d_slack)}]
        set room [expr {min($room, $q_slack - $margin)}]
        set leaf_latest [expr {max($leaf_latest, $arrival)}]
      }
      if {$need <= 0.0} continue
      if {![dict exists $latest [dict get $roots $net]]} continue
      set step [expr {[info exists ::eco_skew_step] ? $::eco_skew_step : 0.03}]
      if {$room < $step || [dict get $latest [dict get $roots $net]] - $leaf_latest < $step} continue
      # Only leaves that drive registers alone, from a buffer of the tree.
      set driver NULL
      set pure 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[[$iterm getInst] findITerm SCD] eq "NULL" && ![dummy_clock_load $iterm]} {
          set pure 0
        }
      }
      if {$driver eq "NULL" || !$pure} continue
      if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
      if {[string match *capture_skew_* [[$driver getInst] getName]]} continue
      set port_leaf 0
      foreach entry $entries {
        if {[dict exists $exclude [[[lindex $entry 0] getInst] getName]]} { set port_leaf 1 }
      }
      if {$port_leaf} continue
      set loads [lmap entry $entries {
        set pin [lindex $entry 0]
        get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
      }]
      set box [[$driver getInst] getBBox]
      if {$gaps} {
        set site [take_row_gap [$box xMin] [$box yMin] $width $::eco_skew_reach]
        if {$site eq ""} { incr no_room; continue }
        lassign $site sx sy
      } else {
        lassign [list [$box xMin] [$box yMin]] sx sy
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]] \
        -buffer_name capture_skew_$inserted -net_name capture_skew_net_$inserted
      [[lindex [lindex $entries 0] 0] getNet] setSigType CLOCK
      incr inserted
      incr padded
    }
    puts [format "capture leaf delay round %d: %d leaves delayed" $round $padded]
    if {!$padded} break
  }
  if {$gaps} { puts "leaf delays not placed for want of a free row site within $::eco_skew_reach um, summed over the rounds: $no_room" }
  return $inserted
}

# FREE ROW STRETCHES
# free_row_gaps lists, for every row, the stretches between placed cells,
# blocks and hard blockages, binned by place; take_row_gap takes the stretch
# nearest to a point that fits a cell of the given width within a reach (um)
# and returns the cell's lower left corner on the row's site grid, or "" if
# there is none. The stretch keeps what the cell leaves over.
proc free_row_gaps {} {
  global row_gaps row_gap_bin
  set block [ord::get_db_block]
  set row_gap_bin [ord::microns_to_dbu 25]
  set row_gaps [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [lindex [$row getOrigin] 0]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_y [lmap row $rows { lindex $row 0 }]
  set taken [dict create]
  foreach box $boxes {
    set y0 [$box yMin]
    set y1 [$box yMax]
    # rows overlapping the box, found by bisection on the sorted row bottoms
    set lo 0
    set hi [llength $rows]
    while {$lo < $hi} {
      set mid [expr {($lo + $hi) / 2}]
      if {[lindex $rows $mid 1] <= $y0} { set lo [expr {$mid + 1}] } else { set hi $mid }
    }
    for {set i $lo} {$i < [llength $rows] && [lindex $rows $i 0] < $y1} {incr i} {
      dict lappend taken $i [list [$box xMin] [$box xMax]]
    }
  }
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] y0 y1 x0 x1 pitch origin
    set spans [expr {[dict exists $taken $i] ? [lsort -integer -index 0 [dict get $taken $i]] : {}}]
    set x $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span s0 s1
      if {$s0 > $x} {
        # site-aligned start and end
        set g0 [expr {$origin + (($x - $origin + $pitch - 1) / $pitch) * $pitch}]
        set g1 [expr {$origin + (($s0 - $origin) / $pitch) * $pitch}]
        if {$g1 > $g0} {
          set key [list [expr {($g0 + $g1) / 2 / $row_gap_bin}] [expr {$y0 / $row_gap_bin}]]
          dict lappend row_gaps $key [list $y0 $g0 $g1 $pitch]
        }
      }
      set x [expr {max($x, $s1)}]
    }
  }
}

proc take_row_gap {x y width reach} {
  global row_gaps row_gap_bin
  set limit [ord::microns_to_dbu $reach]
  set span [expr {$limit / $row_gap_bin + 1}]
  set bx [expr {$x / $row_gap_bin}]
  set by [expr {$y / $row_gap_bin}]
  set best ""
  set best_d [expr {$limit + 1}]
  for {set ix [expr {$bx - $span}]} {$ix <= $bx + $span} {incr ix} {
    for {set iy [expr {$by - $span}]} {$iy <= $by + $span} {incr iy} {
      set key [list $ix $iy]
      if {![dict exists $row_gaps $key]} continue
      set n 0
      foreach gap [dict get $row_gaps $key] {
        lassign $gap gy g0 g1 pitch
        if {$g1 - $g0 >= $width} {
          set cx [expr {min(max($x, $g0), $g1 - $width)}]
          set cx [expr {$g0 + (($cx - $g0) / $pitch) * $pitch}]
          set d [expr {abs($cx - $x) + abs($gy - $y)}]
          if {$d < $best_d} { set best_d $d; set best [list $key $n $cx $gy] }
        }
        incr n
      }
    }
  }
  if {$best eq ""} { return "" }
  lassign $best key n cx gy
  # the stretch is split round the new cell
  lassign [lindex [dict get $row_gaps $key] $n] gy g0 g1 pitch
  set rest [lreplace [dict get $row_gaps $key] $n $n]
  set wx [expr {$cx + $width}]
  set wx [expr {$g0 + (($wx - $g0 + $pitch - 1) / $pitch) * $pitch}]
  if {$cx > $g0} { lappend rest [list $gy $g0 $cx $pitch] }
  if {$g1 > $wx} { lappend rest [list $gy $wx $g1 $pitch] }
  dict set row_gaps $key $rest
  return [list $cx $gy]
}


# PORT REGISTERS
# The registers that sign-off's port skew check counts: those whose D pin an
# input port reaches through logic, and those that reach an output port.
# The ports are named by pattern (eco_settings.tcl), since a clock input
# such as scan_clk reaches every register through the clock select. Returns
# a dict keyed by instance name; fails if the patterns match no port or no
# register, so that a renamed port cannot silently drop the exclusion.
# The timer prints instance names without the database's escapes of
# brackets; the database may hold either form.
proc sta_pin_instance {name} {
  set slash [string last / $name]
  if {$slash < 0} { return NULL }
  set block [ord::get_db_block]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  return $inst
}

proc port_registers {input_patterns output_patterns} {
  set registers [dict create]
  set inputs [get_ports -quiet $input_patterns]
  set outputs [get_ports -quiet $output_patterns]
  if {![llength $inputs] || ![llength $outputs]} { error "port registers: no port matches $input_patterns / $output_patterns" }
  set pins [lmap pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    set name
  }]
  lappend pins {*}[lmap pin [get_fanin -to $outputs -startpoints_only -flat] { get_full_name $pin }]
  foreach name $pins {
    set inst [sta_pin_instance $name]
    if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} { dict set registers [$inst getName] 1 }
  }
  if {![dict size $registers]} { error "port registers: none found" }
  return $registers
}


# CLOCK DRIVERS AWAY FROM THEIR LOADS
# Splitting a wide clock net leaves the original driver where it was, with
# its share of the loads possibly a millimetre away, so that the far leaf's
# wire sits on one buffer (clock slew of 0.2 ns at the typical corner on the
# capture banks' registers in the closure layout's sign-off run). A clock
# buffer farther than the limit from the box of its loads moves to their
# centre; its own input net, driven by a buffer of the tree, takes the
# length instead. Only leaf buffers move, whose loads are all registers.
# Returns the number of buffers moved.
proc center_clock_drivers {limit} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $limit]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "NULL" || ![llength $loads]} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    # Leaves only: every load a register's clock pin. A trunk buffer with
    # one far load is the tree's own spacing and stays.
    set leaf 1
    foreach load $loads {
      if {[[$load getInst] findITerm SCD] eq "NULL"} { set leaf 0 }
    }
    if {!$leaf} continue
    set xs {}
    set ys {}
    foreach load $loads {
      set box [[$load getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lassign [$inst getLocation] x y
    set dx [expr {max(0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0, $y0 - $y, $y - $y1)}]
    if {$dx + $dy <= $reach} continue
    set cx [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set cy [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    puts [format "clock driver %s moved %.0f um to the centre of its %d loads" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]] [llength $loads]]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
