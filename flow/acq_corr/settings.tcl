# FLOORPLAN
# The outline holds macros plus the synthesized cells with room for their
# growth to the routed stage, at the routed utilization target.
set utilization 0.52
set cell_growth 1.12
# The top places two partitions per row with this channel between them and
# a band between the rows, in a die twice as wide as tall.
set top_channel 29.76
set top_band 430.0
set top_aspect 2.0
set core_margin 3.78

# MACROS
set macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_edge north
set macro_orientation R0
# Macros stand two halos apart, so that no short rows are left between them
# beyond the reach of the TopMetal1 straps.
set macro_halo 20.0
set macro_spacing [expr {2 * $macro_halo}]
set sram_register_offset 8.0

# PINS
# The cluster has to fit in the part of the top's centre corridor that lies
# under the partition, about 200 um.
set pin_edge south
set pin_corner east
set pin_layers {Metal2 Metal4}
set pin_pitch_tracks 2
set pin_depth 1.0

# SCAN
set scan_enable scan_en
set scan_chains 2
set scan_clock_mixing no_mix

# GRID
set grid_layers {Metal5 TopMetal1}
set grid_pin_layer TopMetal1

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5

# PLACEMENT
set place_density 0.60
set threads 4
