source flow/scripts/common.tcl
read_libraries
read_db $build/3_dpl.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc check {name passed detail} {
  global failures
  if {[uplevel 1 [list expr $passed]]} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# At most five names in a message
proc sample {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]

# CONSTRAINTS
set failed [catch {tee -variable sdc_log -quiet [list read_sdc constraints/${level}_func.sdc]} error]
set unmatched [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING STA|ERROR}]
check "constraints read" {!$failed && ![llength $unmatched]} "$error [sample $unmatched]"

# UNCONSTRAINED ENDPOINTS
# Scan inputs wait for the chains, which are stitched after placement.
set_parasitics
estimate_parasitics -placement
tee -variable setup_log -quiet {check_setup -verbose}
set unconstrained {}
set unstitched 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [get_property $pin lib_pin_name] eq "SCD" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr unstitched
    continue
  }
  lappend unconstrained $name
}
check "check_setup" {![llength $unconstrained]} [sample $unconstrained]
puts "note: $unstitched scan inputs wait for their chains"

# UTILIZATION
# Placement is held a few points under the routed target, which the clock
# tree, hold buffers and repair after placement use up.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed_utilization [expr {$used / ([$core dx] * double([$core dy]))}]
check "utilization" {$placed_utilization <= $utilization + 0.02 && $placed_utilization >= $utilization - 0.08} \
  [format "%.1f%% against %.0f%% at the routed stage" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

# MACROS
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
set expected 0
foreach name $macros {
  foreach inst $macro_insts {
    if {[[$inst getMaster] getName] eq $name} { incr expected }
  }
}
check "macro count" {$expected == [llength $macro_insts] && $expected >= [llength $macros]} \
  "[llength $macro_insts] macros placed, $expected of the listed kinds"

foreach inst $macro_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core at [box_text $box]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ne $macro_orientation} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend problems "not on the $macro_edge edge of the core"
  }
  foreach other $macro_insts {
    if {$other ne $inst && [overlaps [bounds $box] [bounds [$other getBBox]]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  set away {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$pin getBBox] yMin] != [$box yMin]} { lappend away [[$pin getMTerm] getName] }
  }
  if {[llength $away]} {
    lappend problems "pins not facing south: [sample $away]"
  }
  check "macro $name" {![llength $problems]} [join $problems "; "]

  set halo [ord::microns_to_dbu $macro_halo]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  set intruders {}
  foreach row [$block getRows] {
    if {[overlaps $keepout [bounds [$row getBBox]]]} { lappend intruders "row [$row getName]" }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    if {[overlaps $keepout [bounds [$cell getBBox]]]} { lappend intruders [$cell getName] }
  }
  check "halo $name" {![llength $intruders]} "[format %.1f $macro_halo] um keep-out holds [sample $intruders]"
}

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
      lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
check "supply pins connected" {![llength $floating]} [sample $floating]
foreach net {VDD VSS} {
  set failed [catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} error]
  check "grid $net" {!$failed} "$error [string trim $grid_log]"
}

# PINS
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set wrong_layer {}
set wrong_place {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne $grid_pin_layer} { lappend wrong_layer "[$bterm getName] on $layer" }
        lappend supply_pins [$bterm getName]
        continue
      }
      set routing_level [[$shape getTechLayer] getRoutingLevel]
      if {$layer ni $pin_layers || $routing_level < $min_level || $routing_level > $max_level} {
        lappend wrong_layer "[$bterm getName] on $layer"
      }
      if {[$shape yMin] != [$die yMin] || [$shape xMin] < ([$die xMin] + [$die xMax]) / 2} {
        lappend wrong_place [$bterm getName]
      }
    }
  }
  if {!$supply && ![llength [$bterm getBPins]]} { lappend wrong_place [$bterm getName] }
}
check "pin layer" {![llength $wrong_layer]} [sample $wrong_layer]
check "pin side" {![llength $wrong_place]} "not in the $pin_corner half of the $pin_edge edge: [sample $wrong_place]"
check "supply pins" {"VDD" in $supply_pins && "VSS" in $supply_pins} "supply pins: [lsort -unique $supply_pins]"

# ROUTING LAYERS
check "routing layers" {$min_routing_layer eq "Metal2" && $max_routing_layer eq "Metal5"} \
  "signals routed on $min_routing_layer to $max_routing_layer"
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni [concat Metal1 $grid_layers]} { lappend stray "[$net getName] on $layer" }
      }
    }
  }
}
check "grid layers" {![llength [lsort -unique $stray]]} [sample [lsort -unique $stray]]

# SCAN
set plain {}
set loose {}
set enable_net [$block findNet $scan_enable]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} { lappend plain [$inst getName] }
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  while {$net ne "NULL" && $net ne $enable_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} { lappend loose [$inst getName] }
}
check "scan flops" {![llength $plain]} "plain flops left: [sample $plain]"
check "scan enable" {![llength $loose]} "SCE not fed from $scan_enable: [sample $loose]"
set chain_ports [list [llength [get_ports -quiet scan_in*]] [llength [get_ports -quiet scan_out*]]]
check "scan chains" {$chain_ports eq [list $scan_chains $scan_chains] && $scan_clock_mixing eq "no_mix"} \
  "$scan_chains chains set, ports [join $chain_ports { in, }] out, clock mixing $scan_clock_mixing"

# RESETS IN SHIFT
# Every asynchronous reset pin must be inactive in shift mode, so no flop may
# drive one there.
read_sdc -mode shift constraints/${level}_shift.sdc
define_scene shift -mode shift -liberty $slow_libs
set reset_pins [get_pins -quiet -hierarchical */RESET_B]
set driven [find_timing_paths -from [all_registers -clock_pins] -to $reset_pins -scenes shift \
  -path_delay max -group_path_count 10 -endpoint_path_count 1]
set names [lmap path $driven {get_full_name [get_property $path endpoint]}]
check "resets in shift" {![llength $names]} "reset pins fed by a flop: [sample $names]"

puts "$failures failed"
exit [expr {$failures > 0}]
