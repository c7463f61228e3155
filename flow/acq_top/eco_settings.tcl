# ROUTED ECO
# Repair on the extracted routed design, with small margins since its
# parasitics are sign-off's.
set eco_slew_margin 20
set eco_cap_margin 20
# Nets that the extraction still shows over a limit after the repair get a
# buffer of this cell at the centre of their loads.
set eco_electrical_cell sg13g2_buf_8
# A clock buffer farther than this (um) from the box of its loads moves to
# their centre.
set eco_clock_driver_reach 150
set eco_setup_margin 0.05
set eco_hold_margin 0.02
# Setup misses on leaves that the tree clocks early are mended first by
# delaying the leaf (flow/scripts/clock_roots.tcl, useful skew at capture
# leaves), a buffer a round, to the margin.
set eco_skew_cell sg13g2_buf_2
set eco_skew_margin 0.10
set eco_skew_rounds 4
