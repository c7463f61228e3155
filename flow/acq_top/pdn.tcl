source flow/scripts/common.tcl
load_stage 2_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run midway between rails, so that they never block the via
# stacks from a rail of the other net up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 39.69
# Only the channel between the two partitions of a row joins the band's grid
# to the straps over the partitions. The TopMetal1 straps therefore come in
# close pairs, and one pair is centred in that channel.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set channel_centre [ord::dbu_to_microns [expr {([[[$block findInst u_corr0] getBBox] xMax] + \
  [[[$block findInst u_corr1] getBBox] xMin]) / 2}]]
set strap_width 2.2
set strap_pitch 75.6
set strap_spacing 8.0
set first_centre [expr {$channel_centre - ($strap_width + $strap_spacing) / 2.0 - $core_left}]
set strap_offset [expr {$first_centre - floor($first_centre / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The TopMetal2 straps cross each partition and land on its TopMetal1 pins.
define_pdn_grid -name partition -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $macros -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage 2_pdn
