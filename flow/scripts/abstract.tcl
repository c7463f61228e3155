source flow/scripts/common.tcl
set corner $::env(CORNER)
set views $build/views
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# ONE CORNER
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
}
if {[info exists blocks]} {
  foreach block $blocks { read_liberty $block_dir/${block}_$corner.lib }
}
read_db $build/$::env(VIEW_STAGE).odb

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc from
# that input, the clock's too: on run 12's top database the fast view's
# clock-to-output arcs came out 59 ps later with the buf_4 of the top's
# constraints than without (a scratch session writing both), and a later
# output in a view hides hold misses where the chip uses it. The views are
# written without driving cells: the partition's constraints leave theirs
# out when ::writing_timing_view is set, and in this session the command is
# a no-op for constraints that set one anyway. The chip's own drive comes
# in where the view is used.
set ::writing_timing_view 1
rename set_driving_cell ""
proc set_driving_cell {args} {}
# A placed partition has ideal clocks and estimated wires, a routed one its
# tree and extracted parasitics.
if {$::env(VIEW_STAGE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_parasitics $corner
  read_spef [expr {$corner eq "typ" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]
} else {
  read_sdc constraints/${level}_func.sdc
  set_parasitics $corner
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# INTERNAL CLOCK LATENCY
# The top balances its own sinks against the mean arrival at the
# partition's registers and SRAMs, which the timing view does not show.
set total 0.0
set count 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
set latency [open $views/${level}_latency_$corner.txt w]
puts $latency [format "clock_latency_ns %.4f\nsinks %d" [expr {$total / $count}] $count]
close $latency
