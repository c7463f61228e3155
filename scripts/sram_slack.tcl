source scripts/flat_load.tcl

set sram_inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}

# Cells between the macro's output and the register that takes it
proc stages {path} {
  set outputs 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr outputs }
  }
  return [expr {$outputs - 1}]
}

run_report build/reports/sram-slack/${mode}_$corner.txt {
  load_flat_design
  if {$mode ne "func" || $corner ne "slow"} { error "SRAM read slack is judged in mode func at the slow corner" }
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
  result "SRAM macros" [llength $macros] "14" [expr {[llength $macros] == 14 ? "PASS" : "FAIL"}]
  set table [format "%-44s %8s %6s  %-60s %8s %8s\n" macro read stages register "in setup" "in hold"]

  foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
    # READ
    set read [lindex [find_timing_paths -from [get_pins $macro/A_DOUT*] -path_delay max \
      -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$read eq ""} {
      result "$macro read" "no path" "at least 0 ns" FAIL
      continue
    }
    # A path object lives only until the next search.
    set slack [get_property $read slack]
    set depth [stages $read]
    set register [get_full_name [get_property $read endpoint]]
    at_least "$macro read" $slack 0

    # INPUTS
    set inputs [get_pins [lmap pattern $sram_inputs { string cat $macro / $pattern }]]
    set setup [worst_path_slack -to $inputs -path_delay max]
    set hold [worst_path_slack -to $inputs -path_delay min]
    if {$setup eq "" || $hold eq ""} { error "no path reaches the inputs of $macro" }
    info_figure "$macro inputs, setup" [ns $setup]
    info_figure "$macro inputs, hold" [ns $hold]

    append table [format "%-44s %8.3f %6d  %-60s %8.3f %8.3f\n" $macro $slack $depth $register $setup $hold]
  }
  detail "SRAM reads and inputs, slack in ns" $table
}
