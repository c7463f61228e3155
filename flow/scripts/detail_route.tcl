source flow/scripts/common.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 5_grt
read_guides $build/5_grt.guide

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc $build/reports/5_drt.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Wires that the router lengthened can break the ratio again. Each repair
# needs another routing pass over the touched nets. A level whose first ECO
# pass repairs its antennas anyway (drt_antenna_rounds 0) leaves them to it,
# and saves a routing pass.
if {![info exists drt_antenna_rounds]} { set drt_antenna_rounds 3 }
check_antennas -report_file $build/reports/5_drt.antenna.rpt
for {set round 0} {$round < $drt_antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement
  global_connect
  detailed_route \
    -output_drc $build/reports/5_drt.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build/reports/5_drt.antenna.rpt
}

save_stage 5_drt
