// One lane of the correlator row, summing I and Q over a pass at a single code phase.
module corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enable,        // lane takes part in the pass
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic signed [8:0]  sample_i,
  input  logic signed [8:0]  sample_q,
  input  logic               chip,
  output logic               next_valid,
  output logic               next_first,
  output logic               next_last,
  output logic signed [8:0]  next_i,
  output logic signed [8:0]  next_q,
  output logic               next_chip,
  output logic signed [20:0] sum_i,
  output logic signed [20:0] sum_q
);

  // ROW REGISTERS
  // The chip passes two registers per lane against one for the sample, which
  // moves the code by one sample from each lane to the next.
  logic chip_middle;
  logic lane_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_first  <= 1'b0;
      next_last   <= 1'b0;
      next_i      <= '0;
      next_q      <= '0;
      chip_middle <= 1'b0;
      next_chip   <= 1'b0;
      lane_on     <= 1'b0;
    end else begin
      next_valid  <= sample_valid;
      next_first  <= sample_first;
      next_last   <= sample_last;
      next_i      <= sample_i;
      next_q      <= sample_q;
      chip_middle <= chip;
      next_chip   <= chip_middle;
      if (sample_valid && sample_first) begin
        lane_on <= enable;
      end
    end
  end

  // LANE CLOCK
  logic lane_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (next_valid & lane_on),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // ACCUMULATE
  logic signed [20:0] term_i;
  logic signed [20:0] term_q;
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic signed [20:0] acc_i;
  logic signed [20:0] acc_q;

  assign term_i  = next_chip ? 21'(-10'(next_i)) : 21'(next_i);
  assign term_q  = next_chip ? 21'(-10'(next_q)) : 21'(next_q);
  assign total_i = (next_first ? 21'sd0 : acc_i) + term_i;
  assign total_q = (next_first ? 21'sd0 : acc_q) + term_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      acc_i <= total_i;
      acc_q <= total_q;
      if (next_last) begin
        sum_i <= total_i;
        sum_q <= total_q;
      end
    end
  end

endmodule
