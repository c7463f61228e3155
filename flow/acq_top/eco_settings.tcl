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
# Run 5 left hold -0.053 ns at the fast corner after two passes with 0.02
# (the misses on leaves that its second pass had delayed); both passes now
# keep 0.04 ns, and the second pass delays no leaf.
set eco_hold_margin 0.04
# Setup misses on leaves that the tree clocks early are mended first by
# delaying the leaf (flow/scripts/clock_roots.tcl, useful skew at capture
# leaves), a buffer a round, to the margin. buf_4 in place of buf_2: a buf_2
# on a long leaf wire gave 171 ps of clock slew at the typical corner in
# run 5 (limit 150 ps).
set eco_skew_cell sg13g2_buf_4
set eco_skew_margin 0.10
# With the stronger cell each round adds less delay, and the second pass no
# longer delays leaves: eight rounds in the first pass.
set eco_skew_rounds 8
# Each leaf buffer takes the free stretch of row nearest to its leaf's
# driver within this reach (um), or the leaf stays undelayed. On trial J's
# routed database a reach of 60 um placed 87 buffers in eight rounds and
# legalized clean, where the buffers at their drivers had failed (DPL-0036);
# 403 leaf delays found no room within 60 um over the rounds.
set eco_skew_reach 100
# A buf_4 on a leaf of seven registers adds about 0.18 ns at the slow corner
# once routed (0.13 to 0.29 ns over trial run 14's leaves).
set eco_skew_step 0.20
# Leaves with registers on these ports' paths are not delayed (sign-off's
# port skew check, 0.5 ns from the mean with macros).
set eco_port_inputs {rx_data* rx_frame cmd_valid cmd_data* res_ready}
set eco_port_outputs {cmd_ready res_valid res_data*}
# Rebuffer chains removed before the repair (flow/scripts/eco.tcl): the clean build of 2432520 routed with 27 rebuffer buf_1 in series on its worst path.
set eco_remove_rebuffer_chains 1
