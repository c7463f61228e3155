proc write_reports {stage} {
  global build
  set path $build/reports/$stage

  # SETUP AND HOLD
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $path.setup_end.txt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $path.setup.txt
  report_checks -path_delay min -group_path_count 20 -format end > $path.hold_end.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.electrical.txt

  # SRAM READS
  # Each SRAM read ends in the register beside the macro.
  set sram [open $path.sram.txt w]
  foreach inst [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set pins [get_pins -quiet [get_full_name $inst]/A_DOUT*]
    if {![llength $pins]} continue
    set read [lindex [find_timing_paths -from $pins -path_delay max -scenes slow -sort_by_slack] 0]
    puts $sram [format "%-40s %8.3f" [get_full_name $inst] [get_property $read slack]]
  }
  close $sram

  # SUMMARY
  set summary [open $path.summary.txt w]
  puts $summary [format "setup_wns_slow_ns %.3f" [worst_slack max slow]]
  puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_wns_slow_ns %.3f" [worst_slack min slow]]
  puts $summary [format "hold_wns_fast_ns %.3f" [worst_slack min fast]]
  puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * [utilization]}]]
  puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * [row_utilization]}]]
  puts $summary [format "cells %d" [llength [get_cells -hierarchical *]]]
  close $summary
}

proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$used / ([$core dx] * double([$core dy]))}]
}

# Standard cells over the area of the rows, which at the top leaves out the
# partitions and the channels beside them.
proc row_utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  return [expr {$used / $rows}]
}

proc worst_slack {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}
