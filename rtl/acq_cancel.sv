// Cancellation datapath that rebuilds a detected user and subtracts it from the residual.
module acq_cancel (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // winner, held by the sequencer until the cancellation ends
  input  logic              start,
  input  logic [1:0]        winner,
  input  logic [20:0]       amplitude_i,
  input  logic [20:0]       amplitude_q,
  input  logic [15:0]       frequency,
  input  logic [10:0]       phase,
  input  logic [31:0]       code_first,
  input  logic [31:0]       code_second,

  // code stream from the partitions
  output logic [3:0]        code_req,
  output logic [4:0]        code_req_word,
  input  logic [3:0]        code_data_valid,
  input  logic [3:0][31:0]  code_data,

  // residual words, one every two cycles
  input  logic [31:0]       read_word,
  input  logic              read_word_fresh,
  output logic              write_valid,
  output logic [9:0]        write_index,
  output logic [31:0]       write_data
);

  // SINE TABLE
  function automatic logic signed [7:0] table_entry(input logic [5:0] index);
    logic [6:0] magnitude;
    case (index[4:0])
      5'd0:    magnitude = 7'd0;
      5'd1:    magnitude = 7'd12;
      5'd2:    magnitude = 7'd25;
      5'd3:    magnitude = 7'd37;
      5'd4:    magnitude = 7'd49;
      5'd5:    magnitude = 7'd60;
      5'd6:    magnitude = 7'd71;
      5'd7:    magnitude = 7'd81;
      5'd8:    magnitude = 7'd90;
      5'd9:    magnitude = 7'd98;
      5'd10:   magnitude = 7'd106;
      5'd11:   magnitude = 7'd112;
      5'd12:   magnitude = 7'd117;
      5'd13:   magnitude = 7'd122;
      5'd14:   magnitude = 7'd125;
      5'd15:   magnitude = 7'd126;
      5'd16:   magnitude = 7'd127;
      5'd17:   magnitude = 7'd126;
      5'd18:   magnitude = 7'd125;
      5'd19:   magnitude = 7'd122;
      5'd20:   magnitude = 7'd117;
      5'd21:   magnitude = 7'd112;
      5'd22:   magnitude = 7'd106;
      5'd23:   magnitude = 7'd98;
      5'd24:   magnitude = 7'd90;
      5'd25:   magnitude = 7'd81;
      5'd26:   magnitude = 7'd71;
      5'd27:   magnitude = 7'd60;
      5'd28:   magnitude = 7'd49;
      5'd29:   magnitude = 7'd37;
      5'd30:   magnitude = 7'd25;
      default: magnitude = 7'd12;
    endcase
    if (index[5]) begin
      return -$signed({1'b0, magnitude});
    end
    return $signed({1'b0, magnitude});
  endfunction

  function automatic logic [7:0] clip(input logic signed [12:0] value);
    if (value > 13'sd127) begin
      return 8'h7f;
    end
    if (value < -13'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic busy;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STAGE A: OSCILLATOR AND CHIP
  logic               run_a;
  logic [10:0]        sample_a;
  logic [15:0]        theta_a;
  logic [8:0]         theta_low_sum;    // low byte and its carry
  logic [7:0]         theta_high_sum;   // high byte, no carry in
  logic [8:0]         theta_high_carry; // high byte plus one, in bits 8:1
  logic [10:0]        half_chip_a;  // (n - phase) mod 2048
  logic [1:0]         winner_a;
  logic signed [20:0] held_i;
  logic signed [20:0] held_q;
  logic [15:0]        held_frequency;
  logic [31:0]        code_current;
  logic [31:0]        code_next;
  logic               code_in_valid;
  logic [31:0]        code_in;
  logic               word_end_a;

  assign word_end_a = run_a && half_chip_a[5:0] == 6'd63 && sample_a != 11'd2047;

  // OSCILLATOR STEP
  // Carry select: both high-byte sums are formed beside the low byte, and
  // the low byte's carry picks one. The plain 16-bit ripple missed setup by
  // 2.1 ns after the tree stage at the top. Ones in bit 0 of both operands
  // carry the extra one, so the second high sum is a single adder.
  assign theta_low_sum = {1'b0, theta_a[7:0]} + {1'b0, held_frequency[7:0]};
  assign theta_high_sum = theta_a[15:8] + held_frequency[15:8];
  assign theta_high_carry = {theta_a[15:8], 1'b1} + {held_frequency[15:8], 1'b1};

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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_a <= 1'b0;
      sample_a <= '0;
      theta_a <= '0;
      half_chip_a <= '0;
      winner_a <= '0;
      held_i <= '0;
      held_q <= '0;
      held_frequency <= '0;
      code_current <= '0;
      code_next <= '0;
      code_req <= '0;
      code_req_word <= '0;
      code_in_valid <= 1'b0;
      code_in <= '0;
    end else begin
      code_req <= '0;
      code_in_valid <= code_data_valid[winner_a];
      code_in <= code_data[winner_a];

      if (start) begin
        run_a <= 1'b1;
        sample_a <= '0;
        theta_a <= '0;
        half_chip_a <= 11'd0 - phase;
        winner_a <= winner;
        held_i <= amplitude_i;
        held_q <= amplitude_q;
        held_frequency <= frequency;
        code_current <= code_first;
        code_next <= code_second;
      end else if (run_a) begin
        sample_a <= sample_a + 11'd1;
        theta_a <= {theta_low_sum[8] ? theta_high_carry[8:1] : theta_high_sum, theta_low_sum[7:0]};
        half_chip_a <= half_chip_a + 11'd1;
        if (sample_a == 11'd2047) begin
          run_a <= 1'b0;
        end
      end

      // Step to the buffered word and fetch the one after it, which is only
      // needed if at least one sample remains beyond the new word.
      if (word_end_a) begin
        code_current <= code_next;
        if (sample_a < 11'd1983) begin
          code_req[winner_a] <= 1'b1;
          code_req_word <= half_chip_a[10:6] + 5'd2;
        end
      end else if (code_in_valid) begin
        code_next <= code_in;
      end
    end
  end

  // STAGE B: TABLE
  logic              valid_b;
  logic              odd_b;
  logic              chip_b;
  logic signed [7:0] cosine_b;
  logic signed [7:0] sine_b;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      odd_b <= 1'b0;
      chip_b <= 1'b0;
      cosine_b <= '0;
      sine_b <= '0;
    end else begin
      valid_b <= run_a;
      odd_b <= sample_a[0];
      chip_b <= code_current[half_chip_a[5:1]];
      sine_b <= table_entry(theta_a[15:10]);
      cosine_b <= table_entry(theta_a[15:10] + 6'd16);
    end
  end

  // STAGE C: PRODUCTS
  logic               valid_c;
  logic               odd_c;
  logic               chip_c;
  logic signed [28:0] product_ic;
  logic signed [28:0] product_qs;
  logic signed [28:0] product_is;
  logic signed [28:0] product_qc;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      odd_c <= 1'b0;
      chip_c <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      valid_c <= valid_b;
      odd_c <= odd_b;
      chip_c <= chip_b;
      product_ic <= held_i * cosine_b;
      product_qs <= held_q * sine_b;
      product_is <= held_i * sine_b;
      product_qc <= held_q * cosine_b;
    end
  end

  // STAGE D: ROUNDED REPLICA
  logic               valid_d;
  logic               odd_d;
  logic               chip_d;
  logic signed [29:0] replica_i;
  logic signed [29:0] replica_q;
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;

  assign replica_i = 30'(product_ic) - 30'(product_qs) + 30'sd131072;
  assign replica_q = 30'(product_is) + 30'(product_qc) + 30'sd131072;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
      odd_d <= 1'b0;
      chip_d <= 1'b0;
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      valid_d <= valid_c;
      odd_d <= odd_c;
      chip_d <= chip_c;
      scaled_i <= replica_i[29:18];
      scaled_q <= replica_q[29:18];
    end
  end

  // STAGE E: SUBTRACT AND PACK
  logic [15:0]        sample_d;
  logic signed [12:0] residual_i;
  logic signed [12:0] residual_q;
  logic [15:0]        result_d;
  logic [15:0]        result_even;

  assign sample_d = odd_d ? read_word[31:16] : read_word[15:0];

  // A chip of -1 negates the replica, which turns the subtraction into an addition.
  always_comb begin
    if (chip_d) begin
      residual_i = 13'($signed(sample_d[15:8])) + 13'(scaled_i);
      residual_q = 13'($signed(sample_d[7:0])) + 13'(scaled_q);
    end else begin
      residual_i = 13'($signed(sample_d[15:8])) - 13'(scaled_i);
      residual_q = 13'($signed(sample_d[7:0])) - 13'(scaled_q);
    end
  end

  assign result_d = {clip(residual_i), clip(residual_q)};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_even <= '0;
      write_valid <= 1'b0;
      write_index <= '0;
      write_data <= '0;
    end else begin
      write_valid <= valid_d && odd_d;
      if (start) begin
        write_index <= '0;
      end else if (write_valid) begin
        write_index <= write_index + 10'd1;
      end
      if (valid_d && !odd_d) begin
        result_even <= result_d;
        if (checks_on) assert (read_word_fresh);
      end
      if (valid_d && odd_d) begin
        write_data <= {result_d, result_even};
      end
    end
  end

  assign busy = run_a | valid_b | valid_c | valid_d | write_valid;

endmodule
