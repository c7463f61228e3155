set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count $threads
file mkdir $build/reports

# The platform's list. Clock gates come only from the RTL.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# VIEWS
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs {}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  lappend macro_lefs $sram_dir/lef/$macro.lef
  lappend slow_libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
if {[info exists blocks]} {
  foreach block $blocks {
    lappend macro_lefs $block_dir/$block.lef
    lappend slow_libs $block_dir/${block}_slow.lib
    lappend fast_libs $block_dir/${block}_fast.lib
  }
}

proc read_libraries {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

proc read_views {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_libraries
}

# The flow leaves the shift enable free, so that shift paths are timed and
# repaired together with the functional ones.
proc read_constraints {} {
  global level scan_enable dont_use
  set_dont_use $dont_use
  read_sdc constraints/${level}_func.sdc
  unset_case_analysis [get_ports $scan_enable]
}

proc set_parasitics {} {
  global platform min_routing_layer max_routing_layer
  source $platform/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

proc load_stage {name} {
  global build
  read_libraries
  read_db $build/$name.odb
  read_constraints
  set_parasitics
}

proc tie_pin {cell port} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  return [get_name [get_property $lib_cell library]]/$cell/$port
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
