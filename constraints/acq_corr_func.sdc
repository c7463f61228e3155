# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode holds the shift enable low, which also releases the clock gates.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVE AND LOAD
# Timing views of the placed partition are written with ideal input
# transitions, since write_timing_model counts a driving cell into every arc.
if {![info exists ::writing_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Both sides of every port are registers, so the top keeps 2.5 ns of each
# cycle for its own wiring and the partition needs little more than one
# clock-to-output delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.5 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
