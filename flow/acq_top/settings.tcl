# FLOORPLAN
# Two partitions per row with a narrow channel between them, a band between
# the rows, and a die twice as wide as tall. The channel is a whole number of
# sites, which keeps the mirrored partitions' pins on the top's tracks.
set top_channel 29.76
set top_aspect 2.0
set core_margin 10.08

# PARTITIONS
set blocks {acq_corr}
set block_dir build/flow/acq_corr/views
set partitions {
  u_corr0 {north west R0}
  u_corr1 {north east MY}
  u_corr2 {south west MX}
  u_corr3 {south east R180}
}

# SRAMS
# One row along the north edge of the band, pins down into the band, three
# on each side of the centre corridor, listed from west to east.
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist}
set srams_west {*g_bank*0*.u_even/u_macro *g_bank*0*.u_odd/u_macro *u_residual/u_even/u_macro}
set srams_east {*u_residual/u_odd/u_macro *g_bank*1*.u_even/u_macro *g_bank*1*.u_odd/u_macro}
set corridor 450.0
set macro_orientation R0
set macro_halo 20.0
set macro_spacing [expr {2 * $macro_halo}]
set sram_register_offset 8.0

# PINS
set west_pins {rx_data[0] rx_data[1] rx_frame rx_fclk rx_data[2] rx_data[3] rx_rst_n}
set west_pin_pitch 10.0
set horizontal_pin_layers {Metal3 Metal5}
set vertical_pin_layers {Metal2 Metal4}
set pin_pitch_tracks 2
set pin_depth 1.0

# SCAN
set scan_enable scan_en
set scan_chains 8
set scan_clock_mixing no_mix

# GRID
set grid_layers {Metal5 TopMetal1 TopMetal2}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# PLACEMENT
set place_density 0.60
set threads 4
