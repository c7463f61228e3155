source flow/scripts/common.tcl
source flow/scripts/reports.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 4_cts

# GLOBAL ROUTING
# Lower layers keep more of their tracks for pin access, which shortens
# detailed routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_grt.congestion.rpt

# TIMING
# Repair with global-route parasitics reroutes each touched net and takes
# too long here, so the tree stage repairs with margin and this stage only
# reports. Misses that remain are mended after detailed routing.
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
global_connect
estimate_parasitics -global_routing

save_stage 5_grt
write_guides $build/5_grt.guide
write_reports 5_grt
