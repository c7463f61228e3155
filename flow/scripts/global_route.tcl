source flow/scripts/common.tcl
source flow/scripts/reports.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 4_cts

# PARTITION ANTENNAS
# A partition's abstract carries no antenna values, so every net across its
# edge gets a diode beside the partition pin and beside each gate that the
# partition drives.
if {[info exists blocks]} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set targets [list $pin]
      if {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend targets $load }
        }
      }
      foreach target $targets {
        set box [$target getBBox]
        set cell [odb::dbInst_create $block $diode partition_diode_$count]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }
  }
  puts "partition diodes: $count"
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
