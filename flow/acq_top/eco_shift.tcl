# THIRD ECO PASS AT THE TOP: HOLD IN MODE SHIFT
# The first two passes time the top in mode func, with scan_en left free
# (flow/scripts/common.tcl), so that the scan paths are timed on the func
# clocks. In mode shift one scan clock drives the receiver's flops and the
# core's alike, and the receiver FIFO's read paths, which cross between
# rx_fclk and core_clk in mode func, become paths of one clock: run 11's
# sign-off read hold -0.008 ns at the fast corner in mode shift on two of
# them (u_rx_fifo/entry[3][15] to u_capture_banks/held_sample[15]), with
# setup and hold passing everywhere else (runs/closure.rst, run 11).
#
# This pass is the shared ECO stage (flow/scripts/eco.tcl) on the second
# pass's database, with the constraints of mode shift in place of func's.
# As in flow/acq_top/eco2.tcl, the shared script and the files it reads stay
# unchanged, since they are inputs of the partition's stages; three commands
# are wrapped here instead:
# - read_sdc reads constraints/acq_top_shift.sdc where the shared script
#   asks for the func constraints, and unset_case_analysis leaves scan_en at
#   the 1 that they set; read_sdc also turns off the removal of rebuffer
#   chains, which the level's settings turn on before it: a first trial of
#   this pass removed one of the two buffers that the second pass's setup
#   repair had put on u_capture_banks/drop_count[15] in mode func, which this
#   session does not time;
# - once the incremental global route opens, clock drivers are not moved
#   again and no leaf is delayed: this pass repairs hold, and whatever else
#   mode shift shows, with the clock tree as the second pass left it.
# Mode func is not timed in this session. The cells it adds are delay cells
# on hold paths of mode shift, and 6_final's reports and sign-off time both
# modes again.
set ::eco_from 5_eco2
set ::eco_to 5_eco3

rename read_sdc eco_read_sdc
proc read_sdc {args} {
  global level
  set func constraints/${level}_func.sdc
  set shift constraints/${level}_shift.sdc
  set index [lsearch -exact $args $func]
  if {$index >= 0} {
    set args [lreplace $args $index $index $shift]
    puts "constraints of mode shift read in place of func: $shift"
    set ::eco_remove_rebuffer_chains 0
    puts "rebuffer chains left in place"
  }
  uplevel 1 [list eco_read_sdc {*}$args]
}

rename unset_case_analysis eco_unset_case_analysis
proc unset_case_analysis {args} {
  puts "scan_en kept at the value of the shift constraints"
}

rename global_route eco_global_route
proc global_route {args} {
  uplevel 1 [list eco_global_route {*}$args]
  if {"-start_incremental" ni $args} return
  proc ::center_clock_drivers {reach} { return 0 }
  set ::eco_skew_rounds 0
  puts "clock drivers and leaves left as the second pass placed them"
}

source flow/scripts/eco.tcl
