source flow/scripts/common.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS
# The macros stand in a row along the north edge, pins down towards the
# lanes, in the order of the settings from the pin corner westwards.
set x $core_right
foreach name $macros {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $name} continue
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {floor(($x - $width - $core_left) / 0.48) * 0.48 + $core_left}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] \
      -orientation $macro_orientation -exact
    set x [expr {$x - $macro_spacing}]
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal and clock pin sits in one cluster at the east end of the
# south edge, which faces the die centre in the top's north-west copy.
# The clock pin comes first, nearest the corner and the top's clock root.
set ports {core_clk core_rst_n}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $ports} { lappend ports [$bterm getName] }
}
set pitch [expr {$pin_pitch_tracks * 0.48 / [llength $pin_layers]}]
set x [expr {floor(($core_right - 10.0) / 0.48) * 0.48}]
set index 0
foreach port $ports {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_depth / 2.0}]] \
    -pin_size [list 0.24 $pin_depth] -placed_status
  set x [expr {$x - $pitch}]
  incr index
}

save_stage 2_place_macros_pins
