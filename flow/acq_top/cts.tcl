source flow/scripts/common.tcl
source flow/scripts/reports.tcl
source flow/scripts/clock_roots.tcl
load_stage 4_stitch
set block [ord::get_db_block]
set core_mux [$block findInst $core_clock_root_instance]
set rx_mux [$block findInst $rx_clock_root_instance]
set core_root [[$core_mux findITerm X] getNet]
set rx_root [[$rx_mux findITerm X] getNet]

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# SRAM AND PARTITION CLOCK PINS
# Both leave the tree builder's macro tree. SRAMs hang on the last buffer of
# their output registers, the partitions on a branch of their own.
set sram_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] in $macros} {
    set clock [$inst findITerm A_CLK]
    lappend sram_clocks $inst
  } else {
    set clock [$inst findITerm core_clk]
    lappend partition_clocks $clock
  }
  if {[$clock getNet] ne $core_root} { error "[$inst getName] is not clocked from the core root" }
  $clock disconnect
}

# RECEIVER CAPTURE BRANCH
# The ten capture flops take the receiver clock through one buffer beside
# them, the falling-edge ones through the local inverter after it, outside
# the tree that balances the FIFO and assembly flops.
set capture_flops {}
foreach inst [$block getInsts] {
  foreach pattern $capture_flop_patterns {
    if {[string match $pattern [$inst getName]]} { lappend capture_flops $inst }
  }
}
set inverter [$block findInst $capture_inverter]
set capture_buffer [new_cell $capture_buffer_cell rx_capture_clkbuf [centre_of $capture_flops]]
[$capture_buffer findITerm A] connect $rx_root
set capture_net [odb::dbNet_create $block rx_capture_clk]
$capture_net setSigType CLOCK
[$capture_buffer findITerm X] connect $capture_net
set inverted_net [[$inverter findITerm Y] getNet]
foreach inst $capture_flops {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq $rx_root} {
    $clock disconnect
    $clock connect $capture_net
  } elseif {[$clock getNet] ne $inverted_net} {
    error "[$inst getName] is neither on the receiver root nor behind the inverter"
  }
}
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $capture_net
set_cts_config -skip_nets [list [$capture_net getName] [$inverted_net getName]]

# TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_sink_buffer \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# CELLS BEYOND THE CORE
# The tree builder can leave a buffer beyond the core's edge until
# legalization. Such cells are moved inside first, since the steps below
# put new buffers beside them.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} { $inst setLocation $x $y }
}

# FAR SINKS
# Core clock registers that the tree builder hung on a leaf far from them,
# or on an early inner branch, go to a near leaf of the same gate
# (clock_roots.tcl, rehome_far_sinks). The receiver clock's tree is left
# as built: its skew and the capture budget are met with it.
set_propagated_clock [all_clocks]
puts "clock sinks moved to a nearer leaf: [rehome_far_sinks *$core_clock_root_instance $clock_net_span 8 0.1]"

# GATES, WIDE NETS AND FANOUT
# Done before the SRAM clock pins rejoin the tree, so that a leaf split by
# area never parts an SRAM from its output registers. Leaves are not padded
# here as in the partition: the band's tree spreads over 0.5 ns, and padding
# it took over 3,000 buffers in a trial.
set_propagated_clock [all_clocks]
puts "clock gates moved up: [hoist_clock_gates *$core_clock_root_instance $clock_gate_threshold 8]"
puts "clock gates delayed: [delay_early_clock_gates *$core_clock_root_instance $early_gate_threshold $early_gate_buffer 4]"
puts "clock nets split for width: [split_wide_clock_nets $clock_net_span]"
puts "clock nets split for fanout: [split_clock_fanout 8]"

proc output_register_leaf {inst} {
  set best NULL
  set best_loads 1000
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set clock [[$load getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set loads [llength [[$clock getNet] getITerms]]
      if {$loads < $best_loads} {
        set best [$clock getNet]
        set best_loads $loads
      }
    }
  }
  if {$best eq "NULL"} { error "no output register leaf for [$inst getName]" }
  return [list $best $best_loads]
}

set sram_report [open $build/reports/sram_clock_leaves.txt w]
foreach inst $sram_clocks {
  lassign [output_register_leaf $inst] leaf loads
  [$inst findITerm A_CLK] connect $leaf
  puts $sram_report "[$inst getName] [$leaf getName] [expr {$loads + 1}]"
}
close $sram_report

# PARTITION BRANCH
# The four partition clock pins stand round the die centre, next to the
# root multiplexer, on one buffer.
set partition_buffer [new_cell $partition_buffer_cell partition_clkbuf [centre_of [list $core_mux]]]
[$partition_buffer findITerm A] connect $core_root
set partition_net [odb::dbNet_create $block partition_clk]
$partition_net setSigType CLOCK
[$partition_buffer findITerm X] connect $partition_net
foreach clock $partition_clocks { $clock connect $partition_net }

# CAPTURE DATA PATHS
# Each lane's data passes a multiplexer and a buffer like the clock does on
# its way to the capture flops, and one more buffer for the falling-edge
# flop, so that data and clock delays track over corners. Both multiplexer
# inputs take the lane, and its select is the clock multiplexer's. The
# clock multiplexer also drives the receiver's tree, so it is slower than
# the lanes' lightly loaded ones. A delay cell after each lane's multiplexer
# stands for that load. Being logic, its delay scales over the corners as
# the clock path's does.
set select [[$rx_mux findITerm S] getNet]
set matched 0
foreach inst $capture_flops {
  if {![string match $capture_rising_pattern [$inst getName]]} continue
  set lane [[$inst findITerm D] getNet]
  set falling {}
  foreach iterm [$lane getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [$iterm getInst] in $capture_flops} {
      lappend falling $iterm
    }
  }
  if {[llength $falling] != 1} { error "[$lane getName] reaches [llength $falling] falling-edge capture flops" }
  set falling [lindex $falling 0]
  set location [centre_of [list $inst]]
  set name [string map {/ _ [ _ ] _ $ _} [$lane getName]]

  set mux [new_cell sg13g2_mux2_2 capture_match_mux_$matched $location]
  [$mux findITerm A0] connect $lane
  [$mux findITerm A1] connect $lane
  [$mux findITerm S] connect $select
  set muxed [odb::dbNet_create $block capture_match_${matched}_mux]
  [$mux findITerm X] connect $muxed

  set delay [new_cell $capture_delay_cell capture_match_delay_$matched $location]
  [$delay findITerm A] connect $muxed
  set delayed [odb::dbNet_create $block capture_match_${matched}_delay]
  [$delay findITerm X] connect $delayed

  set buffer [new_cell $capture_buffer_cell capture_match_buf_$matched $location]
  [$buffer findITerm A] connect $delayed
  set rising_net [odb::dbNet_create $block capture_match_${matched}_rise]
  [$buffer findITerm X] connect $rising_net
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $rising_net

  set extra [new_cell sg13g2_buf_2 capture_match_fall_$matched $location]
  [$extra findITerm A] connect $rising_net
  set falling_net [odb::dbNet_create $block capture_match_${matched}_fall]
  [$extra findITerm X] connect $falling_net
  $falling disconnect
  $falling connect $falling_net
  global_connect
  foreach cell [list $mux $delay $buffer $extra] { set_dont_touch [get_cells [$cell getName]] }
  incr matched
}
puts "capture lanes matched: $matched"

# PADDING
# One shared chain after the root multiplexer delays whichever side would see
# the clock first: the band's sinks as a whole, or the partition branch,
# whose registers lie the partition's internal latency behind its pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set views_latency 0.0
set latency_file [open $block_dir/acq_corr_latency_slow.txt]
foreach line [split [read $latency_file] \n] {
  if {[lindex $line 0] eq "clock_latency_ns"} { set views_latency [lindex $line 1] }
}
close $latency_file
if {$views_latency <= 0.0} { error "no internal clock latency in the partition's views" }

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

set partition_pins {}
foreach clock $partition_clocks {
  lappend partition_pins [get_pins [[$clock getInst] getName]/core_clk]
}
set band_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    if {[string match *$core_clock_root_instance* [lindex [clock_root $inst] 0]]} {
      lappend band_pins [get_pins [$inst getName]/CLK]
    }
  } elseif {$inst in $sram_clocks} {
    lappend band_pins [get_pins [$inst getName]/A_CLK]
  }
}

proc partition_mean {} {
  global partition_pins views_latency
  return [expr {[mean_arrival $partition_pins] + $views_latency}]
}

set band_loads {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $partition_buffer} { lappend band_loads $iterm }
}
if {[mean_arrival $band_pins] < [partition_mean]} {
  set padded band
  set loads $band_loads
  set cell $band_padding_cell
  set step $band_padding_step
} else {
  set padded partitions
  set loads [list [$partition_buffer findITerm A]]
  set cell $partition_padding_cell
  set step $partition_padding_step
}
set chain_net $core_root
set stages 0
set location [centre_of [list $core_mux]]
while {abs([mean_arrival $band_pins] - [partition_mean]) > $step / 2.0} {
  set stage [new_cell $cell clock_padding_$stages $location]
  [$stage findITerm A] connect $chain_net
  set chain_net [odb::dbNet_create $block clock_padding_net_$stages]
  $chain_net setSigType CLOCK
  [$stage findITerm X] connect $chain_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  incr stages
  estimate_parasitics -placement
  puts [format "padding stage %d on the %s: band mean %.3f ns, partition mean %.3f ns" \
    $stages $padded [mean_arrival $band_pins] [partition_mean]]
  if {$stages > $padding_limit} { error "padding needs more than $padding_limit stages" }
  if {($padded eq "band") != ([mean_arrival $band_pins] < [partition_mean])} break
}
set padding_report [open $build/reports/clock_padding.txt w]
puts $padding_report [format "partition_sink_mean_ns %.3f\nband_sink_mean_ns %.3f\npadded %s\npadding_stages %d" \
  [partition_mean] [mean_arrival $band_pins] $padded $stages]
close $padding_report

# LEGALIZATION
# One free site on each side of every cell, for pin access. Where the tree's
# buffers leave no room for that, one site on the right only: after the
# sequencer's comparison trees (commit 5b42306) 89 of the band's 340 bins of
# 50 um were over 90% filled at the placed stage with both sites counted,
# and 20 cells found no place within the legalizer's reach (DPL-0036).
proc legalize {} {
  if {[catch {detailed_placement} result]} {
    puts "legalization with a site on each side failed ($result): one site on the right only"
    set_placement_padding -global -left 0 -right 1
    detailed_placement
  }
}
set_placement_padding -global -left 1 -right 1
legalize
global_connect

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are read
# again with propagated clocks.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Routing in the crowded corridor adds far more load than the estimate, so
# the margins are wide. Hold buffers land on the inputs of long arithmetic
# paths too, so setup is repaired again after them, keeping the buffers.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal

# Hold buffers can add a load beyond the fanout limit.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -hold -hold_margin $hold_margin
legalize

# REBUFFER CHAINS
# The repair above can string rebuffer cells in series on a side path. After
# commit 5b42306 it left 14 buf_1 within 40 um of each other between
# u_cancel/_07301_ and _07331_ (2.1 ns; setup -1.26 ns on
# u_cancel/product_qs[27] at this stage). Every rebuffer cell that another
# feeds, or that feeds one as its only load, goes (the ECO stage removes
# them the same way, flow/scripts/eco.tcl); setup is then repaired by sizing
# and pin swaps only, so that no chain forms again, and hold once more.
proc rebuffer_chain_cells {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    set driver [$in_net getFirstOutput]
    set fed [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    set feeds [expr {[llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]]}]
    if {$fed || $feeds} { lappend chain $inst }
  }
  return $chain
}
set chain [rebuffer_chain_cells]
puts "rebuffer cells in chains, removed: [llength $chain]"
if {[llength $chain]} {
  # An empty or unmatched list would strip every buffer: each name is looked
  # up on its own, and a miss stops the stage.
  remove_buffers {*}[lmap inst $chain { get_cells [string map {\\ {}} [$inst getName]] }]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  legalize
}
check_placement
global_connect
estimate_parasitics -placement

save_stage 4_cts
write_reports 4_cts
report_clock_skew > $build/reports/4_cts.skew.txt
