# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The receiver captures on both edges of the forwarded clock.
create_clock -name rx_fclk -period 20.0 [get_ports rx_fclk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_fclk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_fclk]

# MODE
# Functional mode selects the pin clocks at both root multiplexers, keeps
# every reset path and holds the shift enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SAMPLE PORT
# Each lane is valid from 1.6 ns before to 1.6 ns after every edge at the
# pins, so data for one edge arrives 8.4 ns after the edge before it.
set sample_inputs [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_fclk -max 8.4 $sample_inputs
set_input_delay -clock rx_fclk -min 1.6 $sample_inputs
set_input_delay -clock rx_fclk -clock_fall -max 8.4 -add_delay $sample_inputs
set_input_delay -clock rx_fclk -clock_fall -min 1.6 -add_delay $sample_inputs

# COMMAND AND RESULT PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.2 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]
set_input_delay {*}$outside -max 3.3 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 3.3 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*]}]

# SCAN PORTS
# The chains stay connected in functional mode, where they get the share of
# the period that shift mode gives them.
# Chain 0 ends in the receiver's segment, so its output is timed against
# the receiver clock.
set_input_delay {*}$outside -max 3.333 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 3.333 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set receiver_side [at_mean_arrival rx_fclk]
set_output_delay {*}$receiver_side -max 8.0 [get_ports {scan_out[0]}]
set_output_delay {*}$receiver_side -min 0.0 [get_ports {scan_out[0]}]

# RESET PORTS
# Both resets are asserted asynchronously at the pins. They enter the core
# synchronizers' data inputs and clear the receiver's synchronizers, so they
# are bounded there, not timed to a clock.
set reset_ports [get_ports {core_rst_n rx_rst_n}]
set reset_entries [get_pins {u_clock_reset/u_core_rst_sync/*/D u_clock_reset/u_rx_core_rst_sync/*/D
  u_clock_reset/u_rx_rst_sync/*/RESET_B u_clock_reset/u_rx_flush_sync/*/RESET_B}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports -to $reset_entries
set_false_path -hold -from $reset_ports -to $reset_entries

# RECEIVER TO CORE
# Write pointer, Gray coded, into its three-stage synchronizer. The bound
# keeps the bits within one core cycle of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_pins u_rx_fifo/u_wr_pointer_sync/*/D]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_pins u_rx_fifo/u_wr_pointer_sync/*/D]

# FIFO entries are read on the core side only after their write pointer has
# passed three synchronizer stages, so one core cycle bounds them.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_rx_fifo/entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rx_fifo/entry*] -to [get_clocks core_clk]

# Overflow toggle into its three-stage synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_pins u_capture_banks/u_overflow_sync/*/D]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_pins u_capture_banks/u_overflow_sync/*/D]

# Receiver clock toggle into its two-stage synchronizer, watched for a
# stopped rx_fclk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_pins u_capture_banks/u_rx_clock_sync/*/D]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_pins u_capture_banks/u_rx_clock_sync/*/D]

# CORE TO RECEIVER
# Read pointer, Gray coded, into its three-stage synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_rx_fifo/u_rd_pointer_sync/*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_rx_fifo/u_rd_pointer_sync/*/D]

# Capture enable into its two-stage synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_rx_capture/u_capture_sync/*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_rx_capture/u_capture_sync/*/D]

# The flush clears the receiver's flush synchronizer asynchronously and is
# released on rx_fclk edges, like a reset. It is pulsed only once the core
# has seen rx_fclk stopped, so the clear never meets a running receiver.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_clock_reset/u_rx_flush_sync/*/RESET_B]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_clock_reset/u_rx_flush_sync/*/RESET_B]

# Scan lockup latch into the receiver's segment. Functional mode holds the
# shift enable low, so the path carries nothing, but it keeps a bound.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 8.0 -ignore_clock_latency -from $lockup_latches -to [get_clocks rx_fclk]
  set_false_path -hold -from $lockup_latches -to [get_clocks rx_fclk]
}
