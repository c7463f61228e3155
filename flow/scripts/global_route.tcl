source flow/scripts/common.tcl
source flow/scripts/reports.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 4_cts

# PARTITION ANTENNAS
# A partition's abstract carries no antenna values, so the top's checker
# sees neither the gates behind a partition's inputs nor the driver behind
# its outputs. A partition protects its own inputs (below). The top puts a
# diode beside each of its gates that a partition drives, since the
# driver's diffusion joins those gates only through the partition pin's
# layer.
if {[info exists blocks]} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$pin isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [$load getBBox]
        set cell [odb::dbInst_create $block $diode partition_diode_$count]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  puts "diodes beside gates that a partition drives: $count"
  detailed_placement
  check_placement
  global_connect
}
# Each input pin's net gets a diode beside the pin, which joins the top's
# wire as soon as the pin's layer does, and one beside each gate that the
# net reaches inside the partition, so that gate and diode meet on the
# lowest layers whatever way the net is routed: a diode that joins a gate
# only through a higher metal does not protect it while the lower layers
# are etched. Clock inputs get the pin's diode alone.
if {[info exists input_pin_diodes] && $input_pin_diodes} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set gate_count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    set places [list [$bterm getBBox]]
    if {[$net getSigType] ne "CLOCK"} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode} continue
        lappend places [$load getBBox]
        incr gate_count
      }
    }
    foreach box $places {
      set cell [odb::dbInst_create $block $diode input_pin_diode_$count]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  puts "diodes beside input pins and the gates behind them: $count, $gate_count of them beside gates"
  detailed_placement
  check_placement
  global_connect
}

# SRAM INPUTS
# The router's checker passed an SRAM input that the stricter antenna
# reading of the GDS (scripts/antenna_strict.py) puts at a ratio of 239 on
# Metal3 against 200 in run 22's partition: its driver joined the net only
# above Metal3, and the GDS also counts the macro's own metal behind the
# pin. Each SRAM input whose net a tie cell does not drive gets a diode
# under the pin, in the first row outside the halo, so that diode and pin
# meet on the lowest layers whatever way the net is routed. A tie cell
# stands beside its one pin and is itself a diffusion on the net.
if {[info exists sram_input_diodes] && $sram_input_diodes} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [ord::microns_to_dbu $macro_halo]
  set diode_height [$diode getHeight]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$pin isInputSignal]} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue
      set pin_box [$pin getBBox]
      if {[$pin_box yMin] == [$box yMin]} {
        set y [expr {[$box yMin] - $halo - $diode_height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      set cell [odb::dbInst_create $block $diode sram_input_diode_$count]
      $cell setLocation [$pin_box xMin] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
  }
  puts "diodes beside SRAM inputs: $count"
  detailed_placement
  check_placement
  global_connect
}

# GLOBAL ROUTING
# Lower layers keep more of their tracks for pin access, which shortens
# detailed routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pin_access
global_route -verbose -congestion_iterations 50 -congestion_report_file $build/reports/5_grt.congestion.rpt

# TIMING
# Repair with global-route parasitics reroutes each touched net and takes
# too long here, so the tree stage repairs with margin and this stage only
# reports. Misses that remain are mended after detailed routing.
estimate_parasitics -global_routing

# ANTENNAS
if {![info exists antenna_margin]} { set antenna_margin 30 }
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
check_placement
global_connect
estimate_parasitics -global_routing

save_stage 5_grt
write_guides $build/5_grt.guide
write_reports 5_grt
