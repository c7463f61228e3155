# SCAN FLOPS
proc scan_flops {block {exclude {}}} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$inst getName] in $exclude} continue
    lappend flops $inst
  }
  return $flops
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SERPENTINE ORDER
# Flops are cut into an even number of horizontal strips of equal count, run
# westwards in the first strip and back eastwards in the next, so that a chain
# starts and ends on its east side.
proc serpentine {flops strips} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lsort -integer -index 1 [lrange $keyed $first $last]]
    if {$strip % 2 == 0} { set part [lreverse $part] }
    foreach entry $part { lappend order [lindex $entry 2] }
  }
  return $order
}

# BALANCED SPLIT
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# PORT BUFFERS
# Scan ports get a buffer of their own, since every switching port needs one
# and the stitched nets are long.
proc port_buffer {block name master location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# STITCHING
# Joins scan_in through the given elements to scan_out. An element is a flop
# (SCD in, Q out) or a pair {input_iterm output_iterm} for a lockup latch or
# a partition chain.
proc stitch_chain {block index scan_in scan_out elements} {
  set in_bterm [$block findBTerm $scan_in]
  set out_bterm [$block findBTerm $scan_out]

  # Input buffer
  set in_net [$in_bterm getNet]
  set buffer [port_buffer $block scan_in_buffer_$index sg13g2_buf_2 [bterm_location $in_bterm]]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_chain_${index}_in]
  [$buffer findITerm X] connect $net

  foreach element $elements {
    if {[llength $element] == 2} {
      lassign $element input output
    } else {
      set input [$element findITerm SCD]
      set output [$element findITerm Q]
    }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${index}_[[$output getInst] getName]]
      $output connect $net
    }
  }

  # Output buffer, in place of the RTL's constant
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [$driver getITerms]] <= 3 && [[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [port_buffer $block scan_out_buffer_$index sg13g2_buf_2 [bterm_location $out_bterm]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
}

# CHAIN RECORD
# One line per element, in shift order, read by the shift simulation.
proc write_chain {file index scan_in scan_out elements} {
  foreach element $elements {
    if {[llength $element] == 2} {
      set inst [[lindex $element 0] getInst]
      set master [[$inst getMaster] getName]
    } else {
      set inst $element
      set master [[$inst getMaster] getName]
    }
    puts $file "$index $scan_in $scan_out [$inst getName] $master"
  }
}
