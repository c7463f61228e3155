source flow/scripts/common.tcl
load_stage 2_place_macros_pins

# SCAN FLOPS
# Plain flops become scan flops before the grid is built, since scan_replace
# fails once it exists. The chains are stitched after placement.
set_dft_config -max_chains $scan_chains -clock_mixing $scan_clock_mixing
scan_replace

# SHIFT ENABLE
# The enable is joined now so that placement sees its load.
set block [ord::get_db_block]
set enable [$block findNet $scan_enable]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $enable
  }
}

save_stage 2_scan
