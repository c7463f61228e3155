source flow/scripts/common.tcl
source flow/scripts/scan_chains.tcl
source flow/scripts/clock_roots.tcl
load_stage 3_dpl
set block [ord::get_db_block]

# SRAM OUTPUT REGISTERS
# Timing repair inside global placement can put buffers between an SRAM
# output and its register and pull the register towards its loads, in one
# trial 2.2 mm away to the other capture bank. The buffers are taken out and
# each register goes back under its pin before the chains are ordered.
set offset [ord::microns_to_dbu [expr {$macro_halo + $sram_register_offset}]]
set unbuffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $macros} continue
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {1} {
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
      if {[llength $loads] != 1} break
      set buffer [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} break
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr unbuffered
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$pin_box yMin] == [$box yMin] ? [$box yMin] - $offset : [$box yMax] + $offset}]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { [$load getInst] setLocation $x $y }
    }
  }
}
puts "buffers taken out of SRAM read paths: $unbuffered"

# SYNCHRONIZER STAGES
# A chain's end feeds scan_out as well, and a synchronizer stage may feed
# nothing but its next stage, so no chain ends on a synchronizer's flop.
proc synchronizer_flop {inst} {
  return [regexp {_sync/} [$inst getName]]
}

set core_flops {}
set rx_rising {}
set rx_falling {}
foreach inst [scan_flops $block] {
  lassign [clock_root $inst] root inversions
  if {[string match *$rx_clock_root* $root]} {
    if {$inversions % 2} { lappend rx_falling $inst } else { lappend rx_rising $inst }
  } elseif {[string match *$core_clock_root* $root]} {
    lappend core_flops $inst
  } else {
    error "[$inst getName]: clock root $root is neither tree"
  }
}
puts "top flops: [llength $core_flops] core, [llength $rx_rising] rx rising, [llength $rx_falling] rx falling"

# SEGMENTS
# Top flops are cut west to east into one segment for each chain, sized so
# that every chain carries the same share of them. The receiver's flops go
# behind a lockup latch at the end of the chain that gets the westmost
# segment, rising-edge flops ahead of falling-edge ones, since the latch is
# open while the clock is low. The last flop is a rising-edge one again, so
# that scan_out gets a whole cycle.
set rising_order [serpentine $rx_rising 2]
set final_index [expr {[llength $rising_order] - 1}]
while {[synchronizer_flop [lindex $rising_order $final_index]]} { incr final_index -1 }
set final_flop [lindex $rising_order $final_index]
set receiver [concat [lreplace $rising_order $final_index $final_index] [serpentine $rx_falling 2] [list $final_flop]]
set top_count [expr {[llength $core_flops] + [llength $receiver]}]
set share [expr {double($top_count) / $scan_chains}]
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [flop_centre $a] 0] - [lindex [flop_centre $b] 0]}
}}} $core_flops]
set segments {}
set first 0
for {set slot 0} {$slot < $scan_chains} {incr slot} {
  set size [expr {round(($slot + 1) * $share) - round($slot * $share)}]
  if {$slot == 0} { set size [expr {$size - [llength $receiver]}] }
  lappend segments [serpentine [lrange $by_x $first [expr {$first + $size - 1}]] 2]
  incr first $size
}
if {$first != [llength $core_flops]} { error "segments hold $first of [llength $core_flops] core flops" }

# CHAINS
# Chain 2k+j enters partition k's chain j, then runs through its segment.
set record [open $build/reports/scan_chains.txt w]
foreach {chain slot} $chain_slots {
  set partition u_corr[expr {$chain / 2}]
  set index [expr {$chain % 2}]
  set inst [$block findInst $partition]
  set elements [list [list [$inst findITerm scan_in\[$index\]] [$inst findITerm scan_out\[$index\]]]]
  set segment [lindex $segments $slot]

  # No end on a synchronizer's flop
  set last [expr {[llength $segment] - 1}]
  while {[synchronizer_flop [lindex $segment $last]]} { incr last -1 }
  set segment [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]
  lappend elements {*}$segment

  # Lockup latch, open while the core tree's clock is low
  if {$slot == 0} {
    set last [lindex $segment end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$chain]
    $latch setLocation {*}[flop_centre $last]
    $latch setPlacementStatus PLACED
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
    $tie setLocation {*}[flop_centre $last]
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block scan_lockup_high_$chain]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    lappend elements [list [$latch findITerm D] [$latch findITerm Q]]
    lappend elements {*}$receiver
    if {[synchronizer_flop [lindex $elements end]]} { error "chain $chain ends on a synchronizer" }
  }

  stitch_chain $block $chain scan_in\[$chain\] scan_out\[$chain\] $elements
  write_chain $record $chain scan_in\[$chain\] scan_out\[$chain\] $elements
  puts "chain $chain: [llength $elements] elements"
}
close $record

# LEGALIZATION
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
global_connect
save_stage 4_stitch
