source flow/scripts/common.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "$pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

proc snap {value} {
  return [expr {round($value / 0.48) * 0.48}]
}

# PARTITIONS
# Mirrored copies bring all four pin clusters to the die centre.
set master [[ord::get_db] findMaster acq_corr]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
foreach {name place} $partitions {
  lassign $place row side orientation
  set x [expr {$side eq "west" ? $core_left : $core_left + $partition_width + $top_channel}]
  set y [expr {$row eq "south" ? $core_bottom : $core_top - $partition_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set band_bottom [expr {$core_bottom + $partition_height}]
set band_top [expr {$core_top - $partition_height}]

# SRAMS
# The residual macros flank the corridor and the capture banks stand
# outwards of them, all flush with the north edge of the band.
set centre [expr {$die_width / 2.0}]
set x [expr {$centre - $corridor / 2.0}]
foreach pattern [lreverse $srams_west] {
  set inst [find_instance $pattern]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [snap [expr {$x - $width}]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$band_top - $height}]] \
    -orientation $macro_orientation -exact
  set x [expr {$x - $macro_spacing}]
}
set x [expr {$centre + $corridor / 2.0}]
foreach pattern $srams_east {
  set inst [find_instance $pattern]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [snap $x]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$band_top - $height}]] \
    -orientation $macro_orientation -exact
  set x [expr {$x + $width + $macro_spacing}]
}

# KEEP-OUTS
# Cells live in the band only, a halo away from the partitions. Rows outside
# it are removed here, since cut_rows left row segments inside the
# partitions.
set row_bottom [ord::microns_to_dbu [expr {$band_bottom + $macro_halo}]]
set row_top [ord::microns_to_dbu [expr {$band_top - $macro_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_bottom || [$box yMax] > $row_top} {
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Receiver pins sit on the west edge at the band in pad order from north to
# south. The command port, core clock and reset come down the north channel,
# the scan port up the south channel and the result port leaves east.
proc place_row {ports edge start step layers} {
  global pin_depth die_width die_height
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2.0}] $offset]; set size [list $pin_depth 0.24] }
      east  { set location [list [expr {$die_width - $pin_depth / 2.0}] $offset]; set size [list $pin_depth 0.24] }
      north { set location [list $offset [expr {$die_height - $pin_depth / 2.0}]]; set size [list 0.24 $pin_depth] }
      south { set location [list $offset [expr {$pin_depth / 2.0}]]; set size [list 0.24 $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set west_start [expr {$band_middle + ([llength $west_pins] - 1) * $west_pin_pitch / 2.0}]
place_row $west_pins west [expr {round($west_start / 0.42) * 0.42}] [expr {-$west_pin_pitch}] $horizontal_pin_layers

set step [expr {$pin_pitch_tracks * 0.42}]
set east_pins [ports_matching {res_*}]
set start [expr {round(($band_middle - [llength $east_pins] * $step / 2.0) / 0.42) * 0.42}]
place_row $east_pins east $start $step $horizontal_pin_layers

set step [expr {$pin_pitch_tracks * 0.48 / [llength $vertical_pin_layers]}]
set north_pins [concat core_clk core_rst_n [ports_matching {cmd_*}]]
set start [snap [expr {$centre - [llength $north_pins] * $step / 2.0}]]
place_row $north_pins north $start $step $vertical_pin_layers
set south_pins [ports_matching {scan_*}]
set start [snap [expr {$centre - [llength $south_pins] * $step / 2.0}]]
place_row $south_pins south $start $step $vertical_pin_layers

# CLOCK ROOTS
# The core clock's multiplexer stands at the die centre between the four
# partition clock pins, the receiver's beside its clock pin, each in the
# orientation of its row so that its rails meet the row's.
set rx_pin_box [[$block findBTerm rx_fclk] getBBox]
foreach {name x y} [list \
    $core_clock_root_instance $centre [expr {($band_bottom + $band_top) / 2.0}] \
    $rx_clock_root_instance [expr {$core_left + $macro_halo}] [ord::dbu_to_microns [$rx_pin_box yMin]]] {
  set inst [$block findInst $name]
  set x [ord::microns_to_dbu [snap $x]]
  set y [ord::microns_to_dbu [expr {round($y / 3.78) * 3.78}]]
  set found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      set found 1
    }
  }
  if {!$found} { error "$name stands on no row" }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

save_stage 2_place_macros_pins
