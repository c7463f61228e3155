// Double-data-rate sample receiver and FIFO write side.
module acq_rx_capture (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        flush_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  rx_data,
  input  logic        rx_frame,
  input  logic        capture_en,      // core_clk flop
  output logic        wr_en,
  output logic [15:0] wr_data,
  input  logic        wr_full,
  output logic        overflow_toggle,
  output logic        clock_toggle
);

  logic       rx_clk_n;
  logic       assembly_clk;
  logic [3:0] rise_data;
  logic       rise_frame;
  logic [3:0] fall_data;
  logic       fall_frame;
  logic       capture_on;
  logic       assembly_enable;
  logic       assembly_loaded;
  logic       first_half;        // previous cycle framed on its rising edge only
  logic [7:0] first_data;
  logic       sample_done;

  // CAPTURE FLOPS
  // The kit has no falling-edge flop, so the falling half is clocked by an
  // explicit inverter that the clock tree can see and balance.
  sg13g2_inv_2 u_rx_clk_inv (
    .A (rx_clk),
    .Y (rx_clk_n)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= rx_data;
      rise_frame <= rx_frame;
    end
  end

  always_ff @(posedge rx_clk_n or negedge rst_n) begin
    if (!rst_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= rx_data;
      fall_frame <= rx_frame;
    end
  end

  // CAPTURE ENABLE
  acq_sync #(.WIDTH(1), .STAGES(2)) u_capture_sync (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (capture_en),
    .q     (capture_on)
  );

  // ASSEMBLY CLOCK GATE
  // A frame on the line also opens the gate. Capture enabled while rx_fclk
  // was stopped reaches capture_on only on the second rising edge, and the
  // first half of a sample framed on the first edge must still be loaded.
  assign assembly_enable = capture_on | rise_frame;

  acq_clock_gate u_assembly_gate (
    .clk         (rx_clk),
    .enable      (assembly_enable),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  // Marks the edges on which the gated registers loaded, so that a first
  // half left over from before the gate closed is never completed.
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_loaded <= 1'b0;
    end else begin
      assembly_loaded <= assembly_enable;
    end
  end

  // SAMPLE ASSEMBLY
  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= 1'b0;
      first_data <= '0;
    end else begin
      first_half <= rise_frame & ~fall_frame;
      first_data <= {rise_data, fall_data};
    end
  end

  // The flush comes only while rx_fclk is stopped, so flush_rst_n never
  // changes near a rising edge. It does not clear the first half, which
  // must load on the second rising edge after rx_fclk restarts. Holding off
  // writes until the synchronized flush releases drops the held sample, and
  // by then both halves have been refilled from the new burst.
  assign sample_done = first_half & assembly_loaded & ~rise_frame & ~fall_frame & capture_on & flush_rst_n;

  // FIFO WRITE
  assign wr_en = sample_done & ~wr_full;
  assign wr_data = {first_data, rise_data, fall_data};

  // CLOCK ACTIVITY
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_toggle <= 1'b0;
    end else begin
      clock_toggle <= ~clock_toggle;
    end
  end

  // OVERFLOW
  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (sample_done && wr_full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

endmodule
