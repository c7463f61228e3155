source flow/scripts/common.tcl

# NETLIST
read_views
read_verilog $build/1_synth.v
link_design acq_top
read_constraints

# SYNTHESIS BUFFERS
remove_buffers

# OUTLINE
# The die follows the partition: two across with the channel between them,
# and a band between the rows tall enough for the top's aspect ratio.
set master [[ord::get_db] findMaster acq_corr]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {2 * $partition_width + $top_channel + 2 * $margin_x}]
set die_height [expr {round($die_width / $top_aspect / $row_height) * $row_height}]
set band [expr {$die_height - 2 * $partition_height - 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/scripts/tracks.tcl

# TIE CELLS
repair_tie_fanout -separation 20 [tie_pin sg13g2_tiehi L_HI]
repair_tie_fanout -separation 20 [tie_pin sg13g2_tielo L_LO]

save_stage 2_floorplan

# REPORT
set report [open $build/reports/floorplan.txt w]
puts $report [format "partition_um %.2f x %.2f" $partition_width $partition_height]
puts $report [format "die_um %.2f x %.2f\nband_um %.2f" $die_width $die_height $band]
close $report
