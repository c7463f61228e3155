// Energy of each lane sum and the stored 16-bit energy memory.
module corr_energy #(
  parameter int LANES = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          start,
  input  logic [LANES-1:0][20:0]        sum_i,
  input  logic [LANES-1:0][20:0]        sum_q,
  input  logic [3:0]                    lanes,
  input  logic [10:0]                   base,
  input  logic                          pass_first,
  input  logic                          pass_last,
  input  logic [10:0]                   range_first,
  input  logic [11:0]                   range_count,
  input  logic [4:0]                    shift,
  input  logic                          read_enable,
  input  logic [8:0]                    read_address,
  output logic [63:0]                   read_data,
  output logic                          result_valid,
  output logic                          result_first,    // first phase of the sweep
  output logic                          result_last,     // last phase of the sweep
  output logic                          result_commanded,
  output logic [41:0]                   result_energy,
  output logic [10:0]                   result_phase,
  output logic [20:0]                   result_i,
  output logic [20:0]                   result_q,
  output logic [10:0]                   pending_phase,
  output logic [15:0]                   pending_value,
  output logic                          pass_done
);

  // LANE SCAN
  logic       busy;
  logic [3:0] lane;
  logic       lane_final;

  assign lane_final = (lane == lanes - 4'd1) | (lane == 4'(LANES - 1));

  // ASSERTION ENABLE
  // Set by the first reset and read only by the assertions, which would
  // otherwise judge the unknown state ahead of the synchronous core reset.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane <= '0;
    end else if (start) begin
      busy <= 1'b1;
      lane <= '0;
    end else if (busy) begin
      lane <= lane + 4'd1;
      if (lane_final) begin
        busy <= 1'b0;
      end
    end
  end

  // STAGE CONTROL
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s0_first;
  logic s1_first;
  logic s2_first;
  logic s3_first;
  logic s0_final;
  logic s1_final;
  logic s2_final;
  logic s3_final;
  logic s4_final;
  logic s0_sweep_last;
  logic s1_sweep_last;
  logic s2_sweep_last;
  logic s3_sweep_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid      <= 1'b0;
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      result_valid  <= 1'b0;
      s0_first      <= 1'b0;
      s1_first      <= 1'b0;
      s2_first      <= 1'b0;
      s3_first      <= 1'b0;
      result_first  <= 1'b0;
      s0_final      <= 1'b0;
      s1_final      <= 1'b0;
      s2_final      <= 1'b0;
      s3_final      <= 1'b0;
      s4_final      <= 1'b0;
      s0_sweep_last <= 1'b0;
      s1_sweep_last <= 1'b0;
      s2_sweep_last <= 1'b0;
      s3_sweep_last <= 1'b0;
      result_last   <= 1'b0;
    end else begin
      s0_valid      <= busy;
      s1_valid      <= s0_valid;
      s2_valid      <= s1_valid;
      s3_valid      <= s2_valid;
      result_valid  <= s3_valid;
      s0_first      <= busy & pass_first & (lane == 4'd0);
      s1_first      <= s0_first;
      s2_first      <= s1_first;
      s3_first      <= s2_first;
      result_first  <= s3_first;
      s0_final      <= busy & lane_final;
      s1_final      <= s0_final;
      s2_final      <= s1_final;
      s3_final      <= s2_final;
      s4_final      <= s3_final;
      s0_sweep_last <= busy & lane_final & pass_last;
      s1_sweep_last <= s0_sweep_last;
      s2_sweep_last <= s1_sweep_last;
      s3_sweep_last <= s2_sweep_last;
      result_last   <= s3_sweep_last;
    end
  end

  // PIPELINE CLOCK
  logic pipe_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | s0_valid | s1_valid | s2_valid | s3_valid),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // STAGE 0: LANE SELECT
  logic signed [20:0] s0_i;
  logic signed [20:0] s0_q;
  logic [3:0]         s0_lane;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_i    <= '0;
      s0_q    <= '0;
      s0_lane <= '0;
    end else begin
      s0_i    <= sum_i[lane];
      s0_q    <= sum_q[lane];
      s0_lane <= lane;
    end
  end

  // STAGE 1: MAGNITUDE AND PHASE
  logic [20:0]        s1_magnitude_i;
  logic [20:0]        s1_magnitude_q;
  logic signed [20:0] s1_i;
  logic signed [20:0] s1_q;
  logic [10:0]        s1_phase;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_magnitude_i <= '0;
      s1_magnitude_q <= '0;
      s1_i           <= '0;
      s1_q           <= '0;
      s1_phase       <= '0;
    end else begin
      s1_magnitude_i <= s0_i[20] ? 21'(-s0_i) : 21'(s0_i);
      s1_magnitude_q <= s0_q[20] ? 21'(-s0_q) : 21'(s0_q);
      s1_i           <= s0_i;
      s1_q           <= s0_q;
      s1_phase       <= base + 11'(s0_lane);
    end
  end

  // STAGE 2: PARTIAL SQUARES
  // Each 21-bit magnitude is split at bit 11, so a square is three short
  // products: high^2 << 22, high*low << 12 and low^2.
  logic [19:0]        s2_high_i;
  logic [20:0]        s2_cross_i;
  logic [21:0]        s2_low_i;
  logic [19:0]        s2_high_q;
  logic [20:0]        s2_cross_q;
  logic [21:0]        s2_low_q;
  logic signed [20:0] s2_i;
  logic signed [20:0] s2_q;
  logic [10:0]        s2_phase;
  logic               s2_commanded;
  logic [10:0]        s1_offset;

  assign s1_offset = s1_phase - range_first;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_high_i    <= '0;
      s2_cross_i   <= '0;
      s2_low_i     <= '0;
      s2_high_q    <= '0;
      s2_cross_q   <= '0;
      s2_low_q     <= '0;
      s2_i         <= '0;
      s2_q         <= '0;
      s2_phase     <= '0;
      s2_commanded <= 1'b0;
    end else begin
      s2_high_i    <= s1_magnitude_i[20:11] * s1_magnitude_i[20:11];
      s2_cross_i   <= s1_magnitude_i[20:11] * s1_magnitude_i[10:0];
      s2_low_i     <= s1_magnitude_i[10:0] * s1_magnitude_i[10:0];
      s2_high_q    <= s1_magnitude_q[20:11] * s1_magnitude_q[20:11];
      s2_cross_q   <= s1_magnitude_q[20:11] * s1_magnitude_q[10:0];
      s2_low_q     <= s1_magnitude_q[10:0] * s1_magnitude_q[10:0];
      s2_i         <= s1_i;
      s2_q         <= s1_q;
      s2_phase     <= s1_phase;
      s2_commanded <= {1'b0, s1_offset} < range_count;
    end
  end

  // STAGE 3: SQUARES
  logic [40:0]        s3_square_i;
  logic [40:0]        s3_square_q;
  logic signed [20:0] s3_i;
  logic signed [20:0] s3_q;
  logic [10:0]        s3_phase;
  logic               s3_commanded;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_square_i  <= '0;
      s3_square_q  <= '0;
      s3_i         <= '0;
      s3_q         <= '0;
      s3_phase     <= '0;
      s3_commanded <= 1'b0;
    end else begin
      s3_square_i  <= (41'(s2_high_i) << 22) + (41'(s2_cross_i) << 12) + 41'(s2_low_i);
      s3_square_q  <= (41'(s2_high_q) << 22) + (41'(s2_cross_q) << 12) + 41'(s2_low_q);
      s3_i         <= s2_i;
      s3_q         <= s2_q;
      s3_phase     <= s2_phase;
      s3_commanded <= s2_commanded;
    end
  end

  // STAGE 4: ENERGY
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_energy    <= '0;
      result_i         <= '0;
      result_q         <= '0;
      result_phase     <= '0;
      result_commanded <= 1'b0;
    end else begin
      result_energy    <= {1'b0, s3_square_i} + {1'b0, s3_square_q};
      result_i         <= s3_i;
      result_q         <= s3_q;
      result_phase     <= s3_phase;
      result_commanded <= s3_commanded;
    end
  end

  // STORED ENERGY
  logic [41:0] shifted;
  logic [15:0] stored;

  assign shifted = result_energy >> shift;
  assign stored  = (|shifted[41:16]) ? 16'hffff : shifted[15:0];

  // MEMORY WRITES
  // The last lane of every pass is written two cycles late, which leaves
  // two slots for the neighbour reads of the peak report. A reread that
  // meets this held entry takes pending_value instead of the memory word.
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_mask;
  logic [15:0] write_value;
  logic        pending_1;
  logic        pending_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_mask    <= '0;
      write_value   <= '0;
      pending_1     <= 1'b0;
      pending_2     <= 1'b0;
      pending_phase <= '0;
      pending_value <= '0;
      pass_done     <= 1'b0;
    end else begin
      pending_1 <= result_valid & s4_final;
      pending_2 <= pending_1;
      pass_done <= pending_2;
      if (result_valid && s4_final) begin
        pending_phase <= result_phase;
        pending_value <= stored;
      end
      if (result_valid && !s4_final) begin
        write_valid   <= 1'b1;
        write_address <= result_phase[10:2];
        write_mask    <= 64'hffff << {result_phase[1:0], 4'd0};
        write_value   <= stored;
      end else if (pending_2) begin
        write_valid   <= 1'b1;
        write_address <= pending_phase[10:2];
        write_mask    <= 64'hffff << {pending_phase[1:0], 4'd0};
        write_value   <= pending_value;
      end else begin
        write_valid   <= 1'b0;
      end
      if (checks_on) assert (!(write_valid && read_enable));
      if (checks_on) assert (!(start && busy));
    end
  end

  // ENERGY MEMORY
  acq_sram_512x64 u_memory (
    .clk        (clk),
    .enable     (write_valid | read_enable),
    .write      (write_valid),
    .address    (write_valid ? write_address : read_address),
    .write_data ({4{write_value}}),
    .write_mask (write_mask),
    .read_data  (read_data)
  );

endmodule
