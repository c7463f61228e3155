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
# Flat timing across the top read the partition's worst hold path (a scan
# path into the energy memory's output register) 21 ps worse than the
# partition alone, at -0.011 ns: the partition keeps 0.05 ns of hold.
set eco_hold_margin 0.05
# Setup misses on leaves that the tree clocks early are mended first by
# delaying the leaf (flow/scripts/clock_roots.tcl, useful skew at capture
# leaves), a buffer a round, to the margin.
set eco_skew_cell sg13g2_buf_2
set eco_skew_margin 0.10
set eco_skew_rounds 4
# Leaves with registers on these ports' paths are not delayed (sign-off's
# port skew check).
set eco_port_inputs {cfg_energy_shift* code_wr_* code_req* pass_* smp_*}
set eco_port_outputs {code_data* pass_done peak_*}
# Rebuffer chains removed before the repair (flow/scripts/eco.tcl): the partition meets setup by 0.85 ns; its layout stays as signed off.
set eco_remove_rebuffer_chains 0
