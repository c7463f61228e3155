// Root clock multiplexers, reset synchronizers and their scan bypass.
module acq_clock_reset (
  input  logic core_clk_pin,
  input  logic rx_fclk_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n_pin,
  input  logic rx_rst_n_pin,
  input  logic rx_flush,         // core_clk flop, high while the receiver is flushed
  output logic core_clk_root,
  output logic rx_clk_root,
  output logic core_rst_n_sync,
  output logic corr_rst_n,
  output logic fifo_rd_rst_n,
  output logic rx_core_rst_n,
  output logic rx_rst_n_sync,
  output logic rx_flush_rst_n
);

  logic core_rst_sync;
  logic corr_rst_stage;
  logic rx_core_rst_sync;
  logic rx_clear_n;
  logic rx_rst_sync;
  logic flush_clear_n;
  logic rx_flush_sync;

  // ROOT CLOCK MULTIPLEXERS
  sg13g2_mux2_2 u_core_clk_mux (
    .A0 (core_clk_pin),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (core_clk_root)
  );

  sg13g2_mux2_2 u_rx_clk_mux (
    .A0 (rx_fclk_pin),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (rx_clk_root)
  );

  // CORE RESET
  // The synchronizer has no reset of its own, so the core reset is asserted
  // on a clock edge as well as released on one. Running neighbours and the
  // SRAM inputs then never see an asynchronous change.
  acq_sync #(.WIDTH(1), .STAGES(2)) u_core_rst_sync (
    .clk   (core_clk_root),
    .rst_n (1'b1),
    .d     (core_rst_n_pin),
    .q     (core_rst_sync)
  );

  // The extra stage is itself a reset source and takes no reset.
  always_ff @(posedge core_clk_root) begin
    corr_rst_stage <= core_rst_sync;
  end

  // RECEIVER RESET SEEN FROM THE CORE
  acq_sync #(.WIDTH(1), .STAGES(2)) u_rx_core_rst_sync (
    .clk   (core_clk_root),
    .rst_n (1'b1),
    .d     (rx_rst_n_pin),
    .q     (rx_core_rst_sync)
  );

  // RECEIVER RESET
  // The pins clear the receiver's synchronizers directly, so the scan bypass
  // sits here, at the last driver of their reset nets.
  assign rx_clear_n = (rx_rst_n_pin & core_rst_n_pin) | scan_mode;

  acq_sync #(.WIDTH(1), .STAGES(2)) u_rx_rst_sync (
    .clk   (rx_clk_root),
    .rst_n (rx_clear_n),
    .d     (1'b1),
    .q     (rx_rst_sync)
  );

  // RECEIVER FLUSH
  // rx_flush comes from a scan flop, so it is masked in scan mode before it
  // reaches any reset pin. The pin resets also clear this synchronizer, which
  // keeps the flush defined from power-up while rx_fclk is stopped.
  assign flush_clear_n = (~rx_flush & rx_clear_n) | scan_mode;

  acq_sync #(.WIDTH(1), .STAGES(2)) u_rx_flush_sync (
    .clk   (rx_clk_root),
    .rst_n (flush_clear_n),
    .d     (1'b1),
    .q     (rx_flush_sync)
  );

  // SCAN BYPASS
  assign core_rst_n_sync = core_rst_sync | scan_mode;
  assign corr_rst_n = corr_rst_stage | scan_mode;
  assign rx_core_rst_n = rx_core_rst_sync | scan_mode;
  assign fifo_rd_rst_n = (core_rst_sync & rx_core_rst_sync) | scan_mode;
  assign rx_rst_n_sync = rx_rst_sync | scan_mode;
  assign rx_flush_rst_n = rx_flush_sync | scan_mode;

endmodule
