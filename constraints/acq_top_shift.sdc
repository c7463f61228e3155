# CLOCKS
# Both root multiplexers select scan_clk in shift mode.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode bypasses every reset and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every clocked port gets 40% of the scan_clk period, the share of the scan
# ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set clocked_inputs [get_ports {rx_data[*] rx_frame cmd_valid cmd_data[*] res_ready scan_in[*]}]
set_input_delay {*}$outside -max 16.0 $clocked_inputs
set_input_delay {*}$outside -min 0.0 $clocked_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET PORTS
# The resets still enter the core synchronizers' data inputs and clear the
# receiver's synchronizers asynchronously, so they are bounded there.
set reset_ports [get_ports {core_rst_n rx_rst_n}]
set reset_entries [get_pins {u_clock_reset/u_core_rst_sync/*/D u_clock_reset/u_rx_core_rst_sync/*/D
  u_clock_reset/u_rx_rst_sync/*/RESET_B u_clock_reset/u_rx_flush_sync/*/RESET_B}]
set_max_delay 16.0 -ignore_clock_latency -from $reset_ports -to $reset_entries
set_false_path -hold -from $reset_ports -to $reset_entries

# FUNCTIONAL CROSSINGS
# Both trees carry scan_clk here, so the crossings into the synchronizers
# become paths of one clock between trees of different depth. Shift mode
# holds scan_en high, and a scan flop then loads SCD alone (its next state
# is SCE ? SCD : D), so these data inputs capture nothing and their hold
# checks are removed.
set crossing_ends [get_pins {u_rx_fifo/u_wr_pointer_sync/*/D u_rx_fifo/u_rd_pointer_sync/*/D
  u_capture_banks/u_overflow_sync/*/D u_rx_capture/u_capture_sync/*/D}]
set_false_path -hold -to $crossing_ends
