// Four-state reset check of acq_top in Icarus.
`timescale 1ns/1ps

module xreset_tb;

  logic core_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic rx_rst_n = 1'bx;
  logic [3:0] rx_data = 4'bx;
  logic rx_frame = 1'bx;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'bx;
  logic res_ready = 1'bx;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'bx;
  wire cmd_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire [7:0] scan_out;
  integer errors = 0;
  integer cycle;

  acq_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_fclk(rx_fclk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #4.1665 core_clk = ~core_clk;
  always #10 rx_fclk = ~rx_fclk;

  // Every register starts unknown; only the resets may clear them.
  initial begin
    #20;
    // Without reset the check must fail; the self-test runs it so
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
    end
    #50;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    res_ready = 1'b0;
    rx_frame = 1'b0;
    rx_data = 4'h0;
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= 10) begin
        if ((^cmd_ready) === 1'bx) begin
          errors = errors + 1;
          $display("cycle %0d: cmd_ready is unknown", cycle);
        end
        if ((^res_valid) === 1'bx) begin
          errors = errors + 1;
          $display("cycle %0d: res_valid is unknown", cycle);
        end
      end
    end
    if (cmd_ready !== 1'b1) begin
      errors = errors + 1;
      $display("cmd_ready is %b, not 1, 40 cycles after reset", cmd_ready);
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
