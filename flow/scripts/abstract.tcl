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
read_db $build/3_dpl.odb

# CONSTRAINTS
set ::writing_timing_view 1
read_sdc constraints/${level}_func.sdc
set_parasitics
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
