# FLOORPLAN
# The outline holds macros plus the synthesized cells with room for their
# growth to the routed stage, at the routed utilization target.
set utilization 0.52
set cell_growth 1.12
# The top places two partitions per row with this channel between them and
# a band between the rows, in a die twice as wide as tall.
set top_channel 27.84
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
set place_padding 1
set threads 8

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 7
set cts_cluster_diameter 60
set cts_buffer_distance 120
set clock_net_span 400
set clock_balance_cell sg13g2_buf_2
set clock_balance_threshold 0.12
# The tree is built and balanced on estimated clock wires. With the
# platform's clock wire model (2.49 ohm/um) the estimate on the release's
# routed partition (scratch session on its 6_final database) read each
# register's slow-corner clock arrival later than the extraction did by
# 0.47 ns on the energy pipeline's gated branch, 0.40 ns on the lanes' and
# 0.31 ns on the plain leaves: the long gated trunks were overestimated,
# so the balancing left them early once routed, and the routed sinks
# spread 0.31 ns against the partition's 0.2 ns share. With Metal4's
# resistance and capacitance (0.63 ohm/um, clock wires run on Metal3 to
# Metal5) the estimate read 0.18 ns late on all three alike (within
# 0.005 ns of each other), so the balancing sees the routed order.
set clock_wire_layer Metal4
set clock_balance_rounds 5
set hold_margin 0.05

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set min_clock_layer Metal3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ANTENNAS
# Each input pin's net gets a diode beside the pin and beside each gate that
# it reaches (flow/scripts/global_route.tcl): the abstract that the top is
# built on has no antenna values, so only the partition can protect its
# gates from the top's wires.
set input_pin_diodes 1
# Each SRAM input that a tie cell does not drive gets a diode under its pin
# (flow/scripts/global_route.tcl).
set sram_input_diodes 1
