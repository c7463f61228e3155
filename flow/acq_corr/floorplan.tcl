source flow/scripts/common.tcl

# NETLIST
read_views
read_verilog $build/1_synth.v
link_design acq_corr
read_constraints

# SYNTHESIS BUFFERS
remove_buffers

# AREAS
# A flop counts at the size of its scan twin, which replaces it before
# placement.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# OUTLINE
# The core area follows the cell area at the target utilization. Its height
# is chosen so that four copies, two per row with the channel between them
# and the band between the rows, fill a die of the top's aspect ratio.
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $utilization}]
set shift [expr {($top_aspect * $top_band - $top_channel) / 2.0}]
set height [expr {(-$shift + sqrt($shift * $shift + 4.0 * $top_aspect * $core_area)) / (2.0 * $top_aspect)}]
set site_width 0.48
set row_height 3.78
set core_height [expr {round($height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_margin [expr {$margin_x + $core_width}] [expr {$core_margin + $core_height}]]
source flow/scripts/tracks.tcl

# TIE CELLS
repair_tie_fanout -separation 20 [tie_pin sg13g2_tiehi L_HI]
repair_tie_fanout -separation 20 [tie_pin sg13g2_tielo L_LO]

save_stage 2_floorplan

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "cells %d\nscan_cell_area_um2 %.1f\nmacro_area_um2 %.1f" $cell_count $cell_area $macro_area]
puts $report [format "core_um %.2f x %.2f\ndie_um %.2f x %.2f" $core_width $core_height $die_width $die_height]
close $report
