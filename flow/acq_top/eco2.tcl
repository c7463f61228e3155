# SECOND ECO PASS AT THE TOP
# The top's second pass is the shared one (flow/scripts/eco2.tcl) with two
# of its steps changed. The partition keeps the shared pass unchanged: its
# sign-off timing passes (setup +0.846 ns, hold +0.046 ns on the tree of
# 729f9b3), and a change there would give new partition views and so a new
# top from synthesis on.
#
# The first pass's script (flow/scripts/eco.tcl) and the files it reads are
# inputs of the first pass's stage, so the second pass changes two of its
# steps here, by wrapping the two commands that open them, and leaves the
# first pass's database valid. Run 7's second pass is the reason for both
# (runs/closure.rst, run 7).
#
# 1. Leaf delays stay where the first pass put them. Run 7's second pass
#    moved three of them in u_cancel 263 to 300 um to their loads' centre
#    (center_clock_drivers), which left long wires at their inputs: hold
#    -0.144 ns at sign-off into the code_next registers behind them and
#    174 ps of clock slew at the typical corner. They are locked while the
#    clock drivers are centred, right after the incremental global route
#    opens, and placed again before the repair, so that legalization
#    treats them as any unchanged cell.
# 2. New nets are timed by their placement. The repair read only the
#    extraction, which has no new net, so that the resizer timed each new
#    net by wire-load models (EST-0027), which give it no wire: run 7's
#    second pass put a buf_1 on a fanout net of 796 um (268 fF, 1.69 ns
#    slew, setup -1.202 ns at sign-off). The placement estimate is made
#    first and the extraction read again over it, which restores every
#    extracted net (the same worst slack at both corners on run 7's first
#    pass database, runs/closure.rst) and leaves the resizer estimating,
#    from placement, each net that it makes or changes.
#    Run 8 showed that the plain estimate reads routed nets short here:
#    its repair ended at +0.051 ns by estimate and the extraction read
#    -0.749 ns, on the same fanout buffer, whose net the estimate put at
#    165 fF and the extraction at 220 fF. Over a sample of the run's nets
#    the extraction read 1.20 times the estimate's wire capacitance at the
#    median and 1.40 at the 90th percentile, and with the signal wire's
#    resistance and capacitance scaled by 1.4 the estimate read that path
#    at -0.467 ns (runs/closure.rst, run 8). The scale is therefore measured
#    in each run, on the database that the pass repairs: the 90th
#    percentile of the ratio of extracted to estimated wire capacitance
#    over every twentieth signal net of three or more pins.
# A third change, a locked legalization bounded to 20 um with the new
# cells put back before the free legalization where it failed (commit
# 46648bd), was taken out again: in run 9 it let the free legalization move
# neighbours in the full centre corridor, 877 nets were touched instead of
# 85, and the pass's detailed routing did not converge (50,455 violations
# after the first iteration, 15,493 after the seventh, 20 minutes an
# iteration; runs/closure.rst, run 9).
set ::eco_leaf_delays_locked {}

# 3. Setup is repaired to a wider margin than the first pass's. Run 16's
#    second pass read setup +0.056 ns before its repair, just above the
#    level's 0.05 ns margin, so it repaired no setup path; the nets that it
#    then routed again (35 touched by its hold and slew repair, 1,825 with
#    extended paths) put more load on u_cancel/sample_a[0] (0.15 to 0.17
#    pF on a sdfrbpq_1, 0.94 to 1.07 ns of slew), whose fanout tree feeds
#    the code_current registers, and those paths ended 0.155 ns slower, at
#    -0.099 ns (runs/closure.rst, run 16). Rerouting moves paths by that
#    much, so this pass repairs setup to 0.2 ns.
set ::eco2_setup_margin 0.20
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  set index [lsearch -exact $args -setup_margin]
  if {"-setup" in $args && $index >= 0} {
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $::eco2_setup_margin]
    puts "setup repaired to $::eco2_setup_margin ns"
  }
  uplevel 1 [list eco_repair_timing {*}$args]
}

# Wire capacitance of each named net as report_net gives it, at the
# parasitics that the session holds.
proc wire_capacitances {names} {
  set values {}
  foreach name $names {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> value]} {
      error "estimate scale: no wire capacitance for $name"
    }
    lappend values $value
  }
  return $values
}

# The signal wire's resistance and capacitance of the platform's RC
# settings, scaled by the measured ratio for every corner (with that
# corner's capacitance scale, as flow/scripts/common.tcl sets them).
proc calibrate_estimates {} {
  global platform capacitance_scale
  set names {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3} continue
    if {[incr count] % 20 == 0} { lappend names [$net getName] }
  }
  set extracted [wire_capacitances $names]
  estimate_parasitics -placement
  set estimated [wire_capacitances $names]
  set ratios {}
  foreach e $extracted p $estimated {
    if {$p > 0.002} { lappend ratios [expr {$e / $p}] }
  }
  if {[llength $ratios] < 100} { error "estimate scale: only [llength $ratios] nets to measure it on" }
  set ratios [lsort -real $ratios]
  set scale [lindex $ratios [expr {int(0.9 * [llength $ratios])}]]
  set median [lindex $ratios [expr {[llength $ratios] / 2}]]
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> ohms farads]} {
    error "estimate scale: no signal wire line in $platform/setRC.tcl"
  }
  dict for {corner capacitance} $capacitance_scale {
    set_wire_rc -signal -resistance [expr {$ohms * $scale}] \
      -capacitance [expr {$farads * $capacitance * $scale}] -corner $corner
  }
  puts [format "estimate scale: extracted over estimated wire capacitance on %d nets, median %.2f, 90th percentile %.2f, applied" \
    [llength $ratios] $median $scale]
}

rename global_route eco_global_route
proc global_route {args} {
  global build capacitance_scale
  uplevel 1 [list eco_global_route {*}$args]
  if {"-start_incremental" ni $args} return
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *capture_skew_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend ::eco_leaf_delays_locked $inst
  }
  puts "leaf delays of the first pass held in place: [llength $::eco_leaf_delays_locked]"
  calibrate_estimates
  estimate_parasitics -placement
  foreach corner [dict keys $capacitance_scale] {
    read_spef -corner $corner $build/${::eco_from}_$corner.spef
  }
  puts "new and changed nets timed by placement, the others by the extraction of $::eco_from"
}

rename repair_design eco_repair_design
proc repair_design {args} {
  foreach inst $::eco_leaf_delays_locked { $inst setPlacementStatus PLACED }
  set ::eco_leaf_delays_locked {}
  uplevel 1 [list eco_repair_design {*}$args]
}

source flow/scripts/eco2.tcl
