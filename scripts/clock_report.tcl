source scripts/flat_load.tcl

# The last pin that every sink of a clock port shares: the port's tree is
# followed while each net has a single load.
proc last_common_pin {port} {
  # A port net keeps the name of its port in the written netlists.
  set net [get_nets $port]
  set pin ""
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    if {[llength $outputs] != 1} break
    set pin $outputs
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
  }
  # A tree that splits at the port shares nothing but the port, which has
  # no latency to credit.
  if {$pin eq ""} { return "" }
  return [get_full_name $pin]
}

# Early and late arrival differ on the shared trunk as well. The part up to
# the last common pin cancels in any skew, so it is credited, taking the
# smaller credit of the two transitions.
proc common_credit {pin clock} {
  if {$pin eq ""} { return 0.0 }
  set credits {}
  foreach transition {rise fall} {
    set late [pin_latency $pin $transition $clock max]
    set early [pin_latency $pin $transition $clock min]
    if {$late ne "" && $early ne ""} { lappend credits [expr {$late - $early}] }
  }
  if {![llength $credits]} { error "$clock does not reach $pin" }
  return [tcl::mathfunc::min {*}$credits]
}

proc earliest {sinks} {
  return [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 3 }]]
}

proc latest {sinks} {
  return [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 4 }]]
}

proc earliest_late {sinks} {
  return [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 4 }]]
}

proc list_sinks {title sinks} {
  set text ""
  set sorted [lsort -real -index 4 $sinks]
  set shown [lsort -unique [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]]]
  foreach sink [lsort -real -index 4 $shown] {
    lassign $sink name transition edge early late
    append text [format "%-70s %-4s from %-4s early %8.3f  late %8.3f\n" $name $transition $edge $early $late]
  }
  detail "$title, the ten earliest and ten latest by late arrival" $text
}

run_report build/reports/clock-report/${mode}_$corner.txt {
  load_flat_design
  if {$mode ne "func"} { error "the clock report is for mode func" }
  set judged [expr {$corner eq "slow"}]

  # CORE CLOCK SINKS
  set sinks [clock_sinks core_clk]
  set groups [dict create top {}]
  foreach name $partitions { dict set groups $name {} }
  foreach sink $sinks {
    set group top
    foreach name $partitions {
      if {[string match $name/* [lindex $sink 0]]} { set group $name }
    }
    dict lappend groups $group $sink
  }
  dict for {group members} $groups {
    result "core_clk sinks, $group" [llength $members] "some" [expr {[llength $members] ? "INFO" : "FAIL"}]
  }
  if {![llength [dict get $groups top]] || [lsearch -exact [dict values $groups] {}] >= 0} {
    error "a group of core_clk sinks is empty"
  }

  # CORE CLOCK INSERTION
  set top_sinks [dict get $groups top]
  at_most "core_clk insertion, top's own sinks" [latest $top_sinks] 5.1 $judged
  list_sinks "core_clk, top's own sinks" $top_sinks
  set partition_sinks {}
  foreach name $partitions {
    set members [dict get $groups $name]
    lappend partition_sinks {*}$members
    at_most "core_clk insertion, $name" [latest $members] 5.1 $judged
  }

  # PARTITION SHARES
  # A partition clock pin is hierarchical and has no arrival of its own. The
  # cells right behind it stand for it, the earliest of them for the pin.
  foreach name $partitions {
    set members [dict get $groups $name]
    set entries [lsearch -all -inline -glob \
      [lmap pin [get_pins -of_objects [get_nets $name/core_clk] -filter "direction == input"] { get_full_name $pin }] $name/*]
    if {![llength $entries]} { error "nothing behind $name/core_clk" }
    set entry_late ""
    foreach pin $entries {
      set late [pin_latency $pin rise core_clk max]
      if {$late ne "" && ($entry_late eq "" || $late < $entry_late)} {
        set entry_late $late
        set entry $pin
      }
    }
    if {$entry_late eq ""} { error "core_clk does not reach $name/core_clk" }
    detail "$name clock pin" "taken at $entry, the earliest of [llength $entries] cells behind it"
    at_most "core_clk pin to $name/core_clk" $entry_late 1.4 $judged
    at_most "core_clk inside $name" [expr {[latest $members] - $entry_late}] 2.6 $judged
    # The 0.2 ns share is the spread of the partition's own tree. The derate
    # on its branches is counted in the chip's derate share, so the share is
    # judged on late arrivals alone and the derated spread is reported.
    at_most "core_clk skew inside $name" [expr {[latest $members] - [earliest_late $members]}] 0.2 $judged
    set credit [common_credit $entry core_clk]
    info_figure "core_clk skew inside $name with derate" [ns [expr {[latest $members] - [earliest $members] - $credit}]]
    list_sinks "core_clk, $name" $members
  }

  # TOP MATCH
  # The top's own sinks must lie within 0.25 ns of the range of late
  # arrivals that the partitions' sinks span.
  set above [expr {[latest $top_sinks] - [latest $partition_sinks]}]
  set below [expr {[earliest_late $partition_sinks] - [earliest_late $top_sinks]}]
  at_most "core_clk top's sinks outside the partitions' range" [expr {max(0.0, $above, $below)}] 0.25 $judged

  # CORE CLOCK SKEW
  set common [last_common_pin core_clk]
  info_figure "core_clk last common pin" [expr {$common eq "" ? "the port" : $common}]
  set spread [expr {[latest $sinks] - [earliest $sinks]}]
  info_figure "core_clk skew without common-path credit" [ns $spread]
  at_most "core_clk skew, whole chip" [expr {$spread - [common_credit $common core_clk]}] 0.8 $judged

  # RECEIVER CLOCK
  # Falling-edge flops act on the rising edge at their clock pins, which the
  # falling edge of rx_fclk makes through the inverter. Their latency counts
  # from that falling edge.
  set rx_sinks [clock_sinks rx_fclk]
  set rising [lsearch -all -inline -index 2 $rx_sinks rise]
  set falling [lsearch -all -inline -index 2 $rx_sinks fall]
  result "rx_fclk sinks on the rising edge" [llength $rising] "some" [expr {[llength $rising] ? "INFO" : "FAIL"}]
  result "rx_fclk sinks on the falling edge" [llength $falling] "some" [expr {[llength $falling] ? "INFO" : "FAIL"}]
  if {![llength $rising] || ![llength $falling]} { error "rx_fclk reaches no sink on one of its edges" }
  set common [last_common_pin rx_fclk]
  set credit [common_credit $common rx_fclk]
  info_figure "rx_fclk last common pin" [expr {$common eq "" ? "the port" : $common}]
  foreach {label members} [list "rising-edge" $rising "falling-edge" $falling] {
    info_figure "rx_fclk insertion, $label sinks" [ns [latest $members]]
    info_figure "rx_fclk skew, $label sinks" [ns [expr {[latest $members] - [earliest $members] - $credit}]]
  }
  at_most "rx_fclk skew, all sinks" [expr {[latest $rx_sinks] - [earliest $rx_sinks] - $credit}] 0.5 $judged
  list_sinks "rx_fclk" $rx_sinks
}
