source scripts/flat_load.tcl

# Sum of the negative slacks of a group's endpoints, and their count
proc negative_slack {group side} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $total $count]
}

run_report build/reports/flat-timing/${mode}_$corner.txt {
  load_flat_design
  set clocks [lmap clock [all_clocks] { get_name $clock }]

  # Setup is judged at the slow corner only, hold at every corner.
  set sides [list max setup [expr {$corner eq "slow"}] min hold 1]

  # WHOLE DESIGN
  foreach {side check judged} $sides {
    at_least "$check wns" [worst_path_slack -path_delay $side] 0 $judged
    at_least "$check tns" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] 0 $judged
  }

  # BY PATH GROUP
  # Every clock of the mode must time some path. The groups of exceptions
  # and asynchronous pins may be empty.
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach {side check judged} $sides {
      set wns [worst_path_slack -path_group [list $group] -path_delay $side]
      if {$wns eq "" && $group ni $clocks} {
        info_figure "$check wns $group" "no paths"
        continue
      }
      at_least "$check wns $group" $wns 0 $judged
      if {$wns eq ""} continue
      lassign [negative_slack $group $side] tns violators
      at_least "$check tns $group ($violators endpoints)" $tns 0 $judged

      sta::redirect_string_begin
      report_checks -path_group [list $group] -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
      report_checks -path_group [list $group] -path_delay $side -group_path_count 20 -format end -digits 3
      detail "$check paths, $group" [sta::redirect_string_end]
    }
  }
}
