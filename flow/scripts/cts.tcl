source flow/scripts/common.tcl
source flow/scripts/reports.tcl
source flow/scripts/clock_roots.tcl
load_stage 4_stitch
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin leaves the tree builder's macro tree and hangs on the
# last buffer of its own output registers, so that the read path sees no
# skew between the macro and its capture register.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macros} continue
  set clock [$inst findITerm A_CLK]
  lappend sram_clocks [list $inst [$clock getNet]]
  $clock disconnect
}

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

proc output_register_leaf {inst} {
  set best NULL
  set best_loads 1000
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set clock [[$load getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set net [$clock getNet]
      set loads [llength [$net getITerms]]
      if {$loads < $best_loads} {
        set best $net
        set best_loads $loads
      }
    }
  }
  return [list $best $best_loads]
}

set sram_report [open $build/reports/sram_clock_leaves.txt w]
foreach entry $sram_clocks {
  lassign $entry inst root_net
  lassign [output_register_leaf $inst] leaf loads
  if {$leaf eq "NULL"} { error "no output register leaf for [$inst getName]" }
  [$inst findITerm A_CLK] connect $leaf
  puts $sram_report "[$inst getName] [$leaf getName] [expr {$loads + 1}]"
}
close $sram_report

# GATES, WIDE NETS, FANOUT AND LEAF BALANCING
set_propagated_clock [all_clocks]
puts "clock gates moved up: [hoist_clock_gates * $clock_balance_threshold 8]"
puts "clock nets split for width: [split_wide_clock_nets $clock_net_span]"
puts "clock nets split for fanout: [split_clock_fanout 8]"
set_propagated_clock [all_clocks]
puts "clock balancing buffers: [balance_clock_leaves * $clock_balance_cell $clock_balance_threshold $clock_balance_rounds]"

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are read
# again with propagated clocks.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Hold buffers can add a load beyond the fanout limit.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage 4_cts
write_reports 4_cts
report_clock_skew > $build/reports/4_cts.skew.txt
report_clock_latency > $build/reports/4_cts.latency.txt
