source flow/scripts/common.tcl
source flow/scripts/reports.tcl
source flow/scripts/clock_roots.tcl
source flow/$level/eco_settings.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
# The first pass reads the routed database; a second pass reads the first
# pass's (flow/scripts/eco2.tcl).
if {![info exists ::eco_from]} {
  set ::eco_from 5_drt
  set ::eco_to 5_eco
}

load_stage $::eco_from
set block [ord::get_db_block]

# PARASITICS
# The routed database is extracted as sign-off extracts it, in a session of
# its own, since extraction drops the router's patches from the database it
# works on.
proc read_extracted {stage} {
  global build capacitance_scale
  exec env EXTRACT_STAGE=$stage openroad -no_init -exit -threads [thread_count] \
    flow/scripts/extract.tcl > $build/logs/extract_$stage.log 2>@1
  foreach corner [dict keys $capacitance_scale] {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}
read_extracted $::eco_from
write_reports ${::eco_to}_before

# SNAPSHOT
# Each net's pins and each cell's master and place, to find what the repair
# touched.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# The router reads back no path that goes on after a point with an end
# extension, which it writes itself at macro and partition pins (DRT-1010,
# non-orthogonal wire). They are listed before the repair, and once anything
# is routed again, they are too. Rewriting their wires with plain ends, or
# holding them as special nets while routing, failed in trials (runs/closure.rst).
proc extended_paths {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set after_extension 0
  while {1} {
    set step [$decoder next]
    if {$step == $odb::dbWireDecoder_END_DECODE} { return 0 }
    if {$after_extension && $step == $odb::dbWireDecoder_PATH} { return 1 }
    set after_extension [expr {$step == $odb::dbWireDecoder_POINT_EXT}]
  }
}

set extended {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [extended_paths $net]} { lappend extended [$net getName] }
}
puts "nets with extended paths: [llength $extended]"

# RESIDUAL SLEW AND CAPACITANCE
# The repair judges a net by its own estimate, not by the extracted wire, and
# leaves a long net whose far loads see too slow an edge, or whose driver sees
# too much load, by the extraction. Each net that the extraction still shows
# over a limit gets a buffer at the centre of its loads, which takes them all.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc repair_residual_electrical {cell} {
  set nets [dict create]
  set block [ord::get_db_block]
  foreach name [violating_pins] {
    # The report prints names without the database's escapes of brackets
    # in instance names; the pin's own name keeps its bus index as it is.
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    set net NULL
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "residual electrical: no pin $name" }
      set net [$iterm getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      error "residual electrical: no pin $name"
    }
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set count 0
  dict for {name net} $nets {
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads [get_pins [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $loads]} continue
    set x [ord::dbu_to_microns [expr {$x / [llength $loads]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $loads]}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name residual_buffer_$count -net_name residual_net_$count
    puts "residual electrical: $name, [llength $loads] loads, buffer at $x $y"
    incr count
  }
  return $count
}

# REBUFFER CHAINS
# The tree stage's repair_timing can string rebuffer cells in series: the
# clean build of commit 2432520 routed with 27 buf_1 on the worst top path
# (3.9 ns, setup -1.90 ns). Where eco_remove_rebuffer_chains is set, every
# rebuffer cell that another feeds, or that feeds one as its only load,
# goes before the repair, which buffers again where it must. Their nets
# lose their wires first: global routing cannot follow a buffer removed
# inside its incremental mode (GRT-0703).
proc rebuffer_chains {} {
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

if {$eco_remove_rebuffer_chains} {
  set chain [rebuffer_chains]
  puts "rebuffer cells in chains, removed: [llength $chain]"
  if {[llength $chain]} {
    foreach inst $chain {
      foreach iterm [list [$inst findITerm A] [$inst findITerm X]] {
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
    # An empty or unmatched list would strip every buffer: each name is
    # looked up on its own, and a miss stops the stage.
    remove_buffers {*}[lmap inst $chain { get_cells [string map {\\ {}} [$inst getName]] }]
  }
}

# REPAIR
global_route -start_incremental
set centred [center_clock_drivers $eco_clock_driver_reach]
puts "clock buffers moved to their loads: $centred"
# The second pass delays no further leaves: it repairs, with the routed
# leaf wires extracted, what the first pass's leaf delays left (run 5: the
# hold misses after two passes sat on leaves that the second pass delayed).
if {$::eco_to eq "5_eco2"} { set eco_skew_rounds 0 }
set skewed 0
if {$eco_skew_rounds > 0} {
  set skip [port_registers $eco_port_inputs $eco_port_outputs]
  puts "port registers left out of the leaf delays: [dict size $skip]"
  set skewed [delay_capture_leaves $eco_skew_cell $eco_skew_margin $eco_skew_rounds $skip]
}
puts "capture leaves delayed with $skewed buffers"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set residual [repair_residual_electrical $eco_electrical_cell]
puts "nets left over their slew or capacitance limit by the repair, buffered at their loads: $residual"
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
# Legalization here drops the routing padding of the earlier stages, since
# a full area may have no room for it and the ECO's cells move locally.
# Every cell that the repair left in place and unchanged is locked during
# legalization, so that only new and resized cells move and no routed
# neighbour loses its wires.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# Where the rows round a new or moved cell are full, the locked legalization
# fails (run 7: four hold buffers in u_cancel and two rx_clk buffers moved
# to their loads, DPL-0036). It is then run again with the routed cells
# free; those it moves count as touched below and lose their wires.
set relocked 0
if {[catch {detailed_placement} result]} {
  puts "legalization with the unchanged cells locked failed ($result): again with them free"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set relocked 1
  detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "cells locked during legalization: [expr {$relocked ? 0 : [llength $locked]}]"
check_placement
global_connect

# TOUCHED NETS
# Every net with a new, moved or resized cell on it, or with other pins than
# before, loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set repaired [dict size $touched]
foreach name $extended {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
puts "nets touched by the repair: $repaired, with extended paths as well: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# DETAILED ROUTING
# The antennas are checked and repaired even where the repair touched no
# net, since a level may leave its routing stage's antennas to this stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[dict size $touched]} {
  detailed_route -output_drc $build/reports/$::eco_to.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/$::eco_to.antenna.rpt
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement
  global_connect
  detailed_route -output_drc $build/reports/$::eco_to.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build/reports/$::eco_to.antenna.rpt
}

save_stage $::eco_to
read_extracted $::eco_to
write_reports $::eco_to
