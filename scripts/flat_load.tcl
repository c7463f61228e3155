proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_libs [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set partitions {u_corr0 u_corr1 u_corr2 u_corr3}
set failures 0
set lines {}
set details {}

# Standard-cell corner (also the sign-off tool's corner name) and SRAM corner
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# RESULTS
proc emit {text} {
  global lines
  puts $text
  lappend lines $text
}

proc note {text} {
  emit "note: $text"
}

proc result {name value rule status} {
  if {$status eq "FAIL"} { incr ::failures }
  emit [format "%-64s %12s  %-22s %s" $name $value $rule $status]
}

proc ns {value} {
  return [format "%+.3f ns" $value]
}

# A judged figure fails outside its limit. A reported one carries the limit
# for reference and never fails. A figure that could not be measured fails.
proc at_most {name value limit {judged 1}} {
  if {$value eq ""} { return [result $name "none" "at most $limit ns" FAIL] }
  set passed [expr {$value <= $limit}]
  result $name [ns $value] "at most $limit ns" [verdict $passed $judged]
}

proc at_least {name value limit {judged 1}} {
  if {$value eq ""} { return [result $name "none" "at least $limit ns" FAIL] }
  set passed [expr {$value >= $limit}]
  result $name [ns $value] "at least $limit ns" [verdict $passed $judged]
}

proc within {name value limit {judged 1}} {
  if {$value eq ""} { return [result $name "none" "within +-$limit ns" FAIL] }
  set passed [expr {abs($value) <= $limit}]
  result $name [ns $value] "within +-$limit ns" [verdict $passed $judged]
}

proc target_within {name value limit} {
  if {$value eq ""} { return [result $name "none" "target +-$limit ns" FAIL] }
  result $name [ns $value] "target +-$limit ns" [expr {abs($value) <= $limit ? "MET" : "MISSED"}]
}

proc info_figure {name value} {
  result $name $value "" INFO
}

proc verdict {passed judged} {
  if {!$judged} { return INFO }
  return [expr {$passed ? "PASS" : "FAIL"}]
}

proc detail {title text} {
  global details
  append details "\n[string toupper $title]\n$text\n"
}

proc finish {} {
  global failures lines details report_file
  emit "$failures failed"
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out [join $lines "\n"]
  puts -nonewline $out $details
  close $out
  exit [expr {$failures > 0}]
}

# The body of a report. An error inside it is a failed figure.
proc run_report {default_file body} {
  global report_file
  set report_file [setting REPORT $default_file]
  if {[catch {uplevel 1 $body} error]} {
    result "report ran" "error" "" FAIL
    note [lindex [split $error "\n"] 0]
  }
  finish
}

# Runs a command and returns its messages. Any warning or error among them
# fails the step, since a name or line that the tool skipped leaves the
# figures open.
proc quiet {name command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set log [sta::redirect_string_end]
  set complaints [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
  if {$failed} { lappend complaints $error }
  if {[llength $complaints]} {
    result $name "[llength $complaints] messages" "none" FAIL
    foreach line [lrange $complaints 0 4] { note $line }
    return -code error "$name: [lindex $complaints 0]"
  }
  return $log
}

# INPUTS
proc need_inputs {names} {
  set missing 0
  foreach name $names {
    set path [set ::$name]
    if {![file readable $path]} {
      result "input [string tolower $name]" "missing" $path FAIL
      incr missing
    }
  }
  if {$missing} { finish }
}

proc read_inputs {} {
  global corner corner_views mode
  if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
  lassign [dict get $corner_views $corner] ::cell_corner ::sram_corner
  set ::top_netlist [setting TOP_NETLIST build/signoff/acq_top/layout/final.v]
  set ::corr_netlist [setting CORR_NETLIST build/signoff/acq_corr/layout/final.v]
  set ::top_spef [setting TOP_SPEF build/signoff/acq_top/parasitics/$::cell_corner.spef]
  set ::corr_spef [setting CORR_SPEF build/signoff/acq_corr/parasitics/$::cell_corner.spef]
  set ::sdc constraints/acq_top_$mode.sdc
  set ::parasitics [expr {[setting PARASITICS spef] ne "none"}]
  set needed {top_netlist corr_netlist sdc}
  if {$::parasitics} { lappend needed top_spef corr_spef }
  need_inputs $needed
  emit "mode $mode, corner $::cell_corner"
  emit "netlists $::top_netlist, $::corr_netlist"
  if {$::parasitics} {
    emit "parasitics $::top_spef, $::corr_spef (each partition instance)"
  } else {
    note "no parasitics: wires have no delay, so these figures only exercise the report"
  }
}

# FLAT DESIGN
# The partitions are linked from the partition's netlist, so no Liberty view
# of acq_corr may be loaded.
proc load_flat_design {} {
  global partitions
  read_inputs
  quiet "libraries read" read_libraries
  quiet "netlists linked" {
    read_verilog $::corr_netlist
    read_verilog $::top_netlist
    link_design acq_top
  }
  set views [get_lib_cells -quiet */acq_corr]
  set linked {}
  foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {[llength $cell] && [get_property $cell ref_name] eq "acq_corr" && [get_property $cell is_hierarchical]} {
      lappend linked $name
    }
  }
  result "partition instances from the netlist" [llength $linked] "4 of 4" \
    [expr {[llength $linked] == 4 && ![llength $views] ? "PASS" : "FAIL"}]

  if {$::parasitics} {
    quiet "parasitics read" {
      read_spef $::top_spef
      foreach name $partitions { read_spef -path $name $::corr_spef }
    }
    check_annotation
  }

  set ::clock_tree_built 1
  quiet "constraints read" { read_sdc $::sdc }
  set ideal [lmap clock [all_clocks] {
    if {[get_property $clock is_propagated]} continue
    get_name $clock
  }]
  result "clocks propagated" [llength [all_clocks]] "all" [expr {![llength $ideal] ? "PASS" : "FAIL"}]

  # The receiver and core clocks have no common period. Their crossings
  # carry bounds of their own, so the timer's warning about it is dropped.
  suppress_msg 1010
}

proc read_libraries {} {
  global platform sram_libs srams corner corner_views
  lassign [dict get $corner_views $corner] cell_corner sram_corner
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram $srams { read_liberty $sram_libs/${sram}_$sram_corner.lib }
}

# Drivers whose nets carry no or only part of their parasitics. A driver
# without loads (the tree builder's dummy loads among them) has no routed
# net and counts apart.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set kind ""
  array set drivers {unannotated {} partial {} unloaded {}}
  foreach line [split $log "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { error "unread driver $name in the annotation report" }
      set net [$pin net]
      set loads {}
      if {$net ne "NULL"} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
      lappend drivers([expr {[llength $loads] ? $kind : "unloaded"}]) $name
    } elseif {$line ne ""} {
      error "unread line in the annotation report: $line"
    }
  }
  if {$kind ne "partial"} { error "the annotation report gave no counts" }
  foreach {kind label} {unannotated "loaded nets without parasitics" partial "loaded nets with partial parasitics"} {
    set count [llength $drivers($kind)]
    result $label $count "none" [expr {$count ? "FAIL" : "PASS"}]
    if {$count} { note [sample $drivers($kind)] }
  }
  info_figure "drivers without loads or parasitics" [llength $drivers(unloaded)]
}

# At most five names in a message
proc sample {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

# CLOCK ARRIVALS
# Latency of a transition at a pin from the named clock's source edge, early
# (min) or late (max), with the source edge it comes from. Empty where the
# clock does not arrive.
proc clock_latency {pin transition clock side} {
  set source [sta::find_clock $clock]
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
    if {$name ne $clock} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [$source time $edge]}]]
    if {$best eq "" || ($side eq "max" ? $time > [lindex $best 0] : $time < [lindex $best 0])} {
      set best [list $time $edge]
    }
  }
  $paths finish
  return $best
}

# The clock pin transition that a register acts on
proc active_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

# Register and SRAM clock pins that a clock reaches, each as
# {pin name, transition, source edge, early latency, late latency}.
# Clock gates are part of the tree and count as no sink.
proc clock_sinks {clock} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set transition [active_transition $pin]
    if {$transition eq ""} continue
    set late [clock_latency $pin $transition $clock max]
    set early [clock_latency $pin $transition $clock min]
    if {$late eq "" || $early eq ""} continue
    lappend sinks [list [get_full_name $pin] $transition [lindex $late 1] [lindex $early 0] [lindex $late 0]]
  }
  return $sinks
}

proc pin_latency {name transition clock side} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { error "no pin $name" }
  return [lindex [clock_latency $pin $transition $clock $side] 0]
}

proc worst_path_slack {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

# FAULT INPUTS
# Delay cells inserted in front of one pin of one level's netlist, for the
# fault targets. The pin's net keeps its other loads. Loaded alone, the top
# holds the partitions as black boxes, which write back unchanged.
proc write_delayed_netlist {netlist top pattern count output} {
  read_libraries
  read_verilog $netlist
  link_design $top
  set pin [get_pins $pattern]
  if {[llength $pin] != 1} { error "$pattern matches [llength $pin] pins" }
  set net [get_nets -of_objects $pin]
  disconnect_pin $net $pin
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    make_instance fault_delay_$index sg13g2_dlygate4sd3_1
    make_net fault_net_$index
    connect_pin $previous fault_delay_$index/A
    connect_pin fault_net_$index fault_delay_$index/X
    set previous fault_net_$index
  }
  connect_pin $previous $pin
  write_verilog $output
}

# A copy of the top's database with one partition moved east
proc write_moved_partition {database name microns output} {
  read_db $database
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu $microns]}] $y
  $inst setPlacementStatus LOCKED
  write_db $output
}
