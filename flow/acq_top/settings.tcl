# FLOORPLAN
# Two partitions per row with a narrow channel between them, a band between
# the rows, and a die twice as wide as tall. The channel is a whole number of
# sites, which keeps the mirrored partitions' pins on the top's tracks.
# Channel and margins are held to what the frozen outline of 5,866,000 um2
# leaves around the repaired partition: with 29.76 um and 10.08 um the die
# came out at 5,915,906 um2, and a lower band in their place left the top's
# cells too little room (runs/closure.rst, runs 19 to 21).
set top_channel 27.84
set top_aspect 2.0
set core_margin 3.84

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
set core_clock_root u_core_clk_mux
set rx_clock_root u_rx_clk_mux
# Chain and its segment, segments counted from the west. Partitions 0 and
# 2 stand on the west side.
set chain_slots {0 0 1 1 4 2 5 3 2 4 3 5 6 6 7 7}

# GRID
set grid_layers {Metal5 TopMetal1 TopMetal2}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2
# The four partitions' pin clusters meet in the centre corridor, which
# needs most of the lower layers' tracks. The top metals keep all of
# theirs: the partitions cover most of the die, so the band and the
# channels are nearly all the top's routing space, and with 0.1 withheld
# on every layer above Metal3 the global router sent band nets round the
# partitions along the die's edge (one capture bank net of 1.3 mm pin
# spread took 4.4 mm; the tree stage's -0.15 ns read -6.58 ns after global
# routing). With nothing withheld above Metal3 global routing read -0.86 ns,
# but detailed routing still had 2 violations from its iteration 27 to 41,
# over three hours; with 0.1 kept on Metal4 and Metal5 it read -1.03 ns, and
# the first detailed routing pass ended with no violation in 96 minutes
# (runs/closure.rst, run 6).
set route_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0 TopMetal2 0}
set min_clock_layer Metal3
# Long nets across the band took three rounds of repair after detailed
# routing when global routing repaired at a margin of 30.
set antenna_margin 50
# The routing stage's antenna rounds (56, 7 and 1 nets in run 10) took about
# 1 h 25 min of its 3 h 12 min, and the first ECO pass checks, repairs and
# reroutes antennas after its own routing anyway: the top leaves them to it.
set drt_antenna_rounds 0
# Each SRAM input that a tie cell does not drive gets a diode under its pin
# (flow/scripts/global_route.tcl).
set sram_input_diodes 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT
set place_density 0.60
# The band's rows are about two thirds full, and a site of padding on each
# side of every cell left global placement no room to keep paths together:
# without it a trial's tree stage went from -2.88 ns to -0.38 ns.
set place_padding 0
set routability_driven 1
set threads 8

# CLOCK TREES
# Liberty's fanout limit of 8 binds clock nets too.
set core_clock_root_instance u_clock_reset/u_core_clk_mux
set rx_clock_root_instance u_clock_reset/u_rx_clk_mux
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Leaf buffers. Unnamed, the tree builder drove every leaf of at most seven
# registers with a buf_16 (649 leaves, 1,052 buffers of 45 um2 in run 7's
# tree stage, 47,000 um2 in a band that the tree stage takes from about 70%
# to 80 to 96% full). With buf_8 leaves a trial from run 7's stitched
# database left 75.2% of the band's rows filled after global routing
# instead of 77.4%, and read setup -0.500 ns (TNS -4.50 ns) there instead of
# -0.676 ns (-5.54 ns), hold -0.052 ns at the fast corner as before, and
# 6.5% less wire; buf_4 leaves gave 74.6%, -0.560 ns and -0.095 ns of hold
# (runs/closure.rst, tree trial).
set cts_sink_buffer sg13g2_buf_8
set cts_cluster_size 7
set cts_cluster_diameter 60
set cts_buffer_distance 120
set clock_net_span 150
set clock_gate_threshold 0.12
set early_gate_threshold 0.05
set early_gate_buffer sg13g2_buf_8
set capture_flop_patterns {u_rx_capture/rise_* u_rx_capture/fall_*}
set capture_rising_pattern u_rx_capture/rise_*
set capture_inverter u_rx_capture/u_rx_clk_inv
set capture_buffer_cell sg13g2_buf_4
set capture_delay_cell sg13g2_dlygate4sd3_1
set partition_buffer_cell sg13g2_buf_16
set band_padding_cell sg13g2_dlygate4sd3_1
set band_padding_step 0.6
set partition_padding_cell sg13g2_buf_8
set partition_padding_step 0.08
set padding_limit 40
set hold_margin 0.05
