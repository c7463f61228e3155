source scripts/flat_load.tcl

set lanes {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_frame}

# Delay from the port to the data pin, over both transitions: the largest on
# late paths or the smallest on early ones
proc data_delay {port pin side} {
  set delays {}
  foreach option {-rise_to -fall_to} {
    foreach path [find_timing_paths -from [get_ports $port] $option $pin -path_delay $side -group_path_count 1] {
      set points [get_property $path points]
      lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
  }
  if {![llength $delays]} { error "no $side path from $port to [get_full_name $pin]" }
  return [tcl::mathfunc::$side {*}$delays]
}

# Registers that the port reaches, each with its clock pin. Reverse name
# order puts rise_* ahead of fall_*.
proc capture_flops {port} {
  set flops {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set data_pin [get_property $path endpoint]
    lappend flops [list [get_full_name $data_pin] $data_pin [get_property $path endpoint_clock_pin]]
  }
  return [lmap flop [lsort -decreasing -index 0 $flops] { lrange $flop 1 2 }]
}

run_report build/reports/capture-report/${mode}_$corner.txt {
  load_flat_design
  if {$mode ne "func"} { error "the capture report is for mode func" }
  set judge_setup [expr {$corner eq "slow"}]
  set table [format "%-12s %-4s %-46s %8s %8s %8s %8s %8s %8s %8s %8s\n" lane edge flop \
    "data min" "data max" "clk min" "clk max" setup hold "diff min" "diff max"]

  foreach port $lanes {
    set flops [capture_flops $port]
    set edges {}
    foreach flop $flops {
      lassign $flop data_pin clock_pin
      set name [get_full_name [get_cells -of_objects $data_pin]]
      if {![string match u_rx_capture/* $name] || $clock_pin eq ""} {
        error "$port reaches $name, which is no capture flop of the receiver"
      }

      # ARRIVALS FROM THE PINS
      set transition [active_transition $clock_pin]
      lassign [clock_latency $clock_pin $transition rx_fclk max] clock_late edge
      set clock_early [lindex [clock_latency $clock_pin $transition rx_fclk min] 0]
      if {$clock_late eq "" || $clock_early eq ""} { error "rx_fclk does not reach $name" }
      lappend edges $edge
      set data_late [data_delay $port $data_pin max]
      set data_early [data_delay $port $data_pin min]

      # MARGINS
      # Setup is judged at the slow corner only, hold at both.
      set lane "$port [expr {$edge eq "rise" ? "rising" : "falling"}]"
      set setup [worst_path_slack -from [get_ports $port] -to $data_pin -path_delay max]
      set hold [worst_path_slack -from [get_ports $port] -to $data_pin -path_delay min]
      at_least "$lane, setup margin" $setup 0 $judge_setup
      at_least "$lane, hold margin" $hold 0

      # DATA AGAINST CLOCK
      # The widest differences pair a late data path with an early clock and
      # the reverse. Their midpoint is the centre.
      set high [expr {$data_late - $clock_early}]
      set low [expr {$data_early - $clock_late}]
      within "$lane, data minus clock, late data" $high 0.6
      within "$lane, data minus clock, early data" $low 0.6
      target_within "$lane, centre of data minus clock" [expr {($high + $low) / 2.0}] 0.2

      append table [format "%-12s %-4s %-46s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f\n" $port $edge $name \
        $data_early $data_late $clock_early $clock_late $setup $hold $low $high]
    }
    if {[lsort $edges] ne {fall rise}} {
      result "$port capture flops" [llength $flops] "one per edge" FAIL
    }
  }
  detail "capture flops, arrivals from the pins in ns" $table
}
