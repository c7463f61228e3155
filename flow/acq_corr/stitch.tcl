source flow/scripts/common.tcl
source flow/scripts/scan_chains.tcl
load_stage 3_dpl
set block [ord::get_db_block]

# CHAINS
# The two chains take the south and the north half of the flops, each in a
# serpentine of four strips that starts and ends on the east side, near the
# pin cluster.
set flops [scan_flops $block]
set halves [split_even [lsort -command {apply {{a b} {
  expr {[lindex [flop_centre $a] 1] - [lindex [flop_centre $b] 1]}
}}} $flops] $scan_chains]
set record [open $build/reports/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [serpentine [lindex $halves $index] 4]
  stitch_chain $block $index scan_in\[$index\] scan_out\[$index\] $chain
  write_chain $record $index scan_in\[$index\] scan_out\[$index\] $chain
  puts "chain $index: [llength $chain] flops"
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
