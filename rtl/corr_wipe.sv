// Doppler oscillator and complex wipe-off of the incoming sample stream.
module corr_wipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pass_start,
  input  logic [15:0]       freq,
  input  logic              sample_valid,
  input  logic [15:0]       sample_data,
  output logic              window_last,   // sample 2047 has entered the pipeline
  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic signed [8:0] out_i,
  output logic signed [8:0] out_q
);

  // SINE TABLE
  function automatic logic signed [7:0] sine(input logic [5:0] index);
    logic [6:0] magnitude;
    case (index[4:0])
      5'd0:  magnitude = 7'd0;
      5'd1:  magnitude = 7'd12;
      5'd2:  magnitude = 7'd25;
      5'd3:  magnitude = 7'd37;
      5'd4:  magnitude = 7'd49;
      5'd5:  magnitude = 7'd60;
      5'd6:  magnitude = 7'd71;
      5'd7:  magnitude = 7'd81;
      5'd8:  magnitude = 7'd90;
      5'd9:  magnitude = 7'd98;
      5'd10: magnitude = 7'd106;
      5'd11: magnitude = 7'd112;
      5'd12: magnitude = 7'd117;
      5'd13: magnitude = 7'd122;
      5'd14: magnitude = 7'd125;
      5'd15: magnitude = 7'd126;
      5'd16: magnitude = 7'd127;
      5'd17: magnitude = 7'd126;
      5'd18: magnitude = 7'd125;
      5'd19: magnitude = 7'd122;
      5'd20: magnitude = 7'd117;
      5'd21: magnitude = 7'd112;
      5'd22: magnitude = 7'd106;
      5'd23: magnitude = 7'd98;
      5'd24: magnitude = 7'd90;
      5'd25: magnitude = 7'd81;
      5'd26: magnitude = 7'd71;
      5'd27: magnitude = 7'd60;
      5'd28: magnitude = 7'd49;
      5'd29: magnitude = 7'd37;
      5'd30: magnitude = 7'd25;
      default: magnitude = 7'd12;
    endcase
    if (index[5]) begin
      sine = -signed'({1'b0, magnitude});
    end else begin
      sine = signed'({1'b0, magnitude});
    end
  endfunction

  // SAMPLE COUNT AND OSCILLATOR
  logic        armed;
  logic [10:0] count;
  logic [15:0] theta;
  logic        take;

  assign take = sample_valid & armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      count <= '0;
      theta <= '0;
    end else if (pass_start) begin
      armed <= 1'b1;
      count <= '0;
      theta <= '0;
    end else if (take) begin
      count <= count + 11'd1;
      theta <= theta + freq;
      if (count == 11'd2047) begin
        armed <= 1'b0;
      end
    end
  end

  // STAGE A: TABLE INDEX
  logic                    a_valid;
  logic                    a_first;
  logic                    a_last;
  logic signed [7:0]       a_i;
  logic signed [7:0]       a_q;
  logic [5:0]              a_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
      a_i     <= '0;
      a_q     <= '0;
      a_index <= '0;
    end else begin
      a_valid <= take;
      a_first <= take & (count == 11'd0);
      a_last  <= take & (count == 11'd2047);
      a_i     <= sample_data[15:8];
      a_q     <= sample_data[7:0];
      a_index <= theta[15:10];
    end
  end

  assign window_last = a_last;

  // STAGE B: SINE AND COSINE
  logic              b_valid;
  logic              b_first;
  logic              b_last;
  logic signed [7:0] b_i;
  logic signed [7:0] b_q;
  logic signed [7:0] b_sin;
  logic signed [7:0] b_cos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last  <= 1'b0;
      b_i     <= '0;
      b_q     <= '0;
      b_sin   <= '0;
      b_cos   <= '0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last  <= a_last;
      b_i     <= a_i;
      b_q     <= a_q;
      b_sin   <= sine(a_index);
      b_cos   <= sine(a_index + 6'd16);
    end
  end

  // STAGE C: PRODUCTS
  logic               c_valid;
  logic               c_first;
  logic               c_last;
  logic signed [15:0] c_i_cos;
  logic signed [15:0] c_q_sin;
  logic signed [15:0] c_q_cos;
  logic signed [15:0] c_i_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last  <= 1'b0;
      c_i_cos <= '0;
      c_q_sin <= '0;
      c_q_cos <= '0;
      c_i_sin <= '0;
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last  <= b_last;
      c_i_cos <= b_i * b_cos;
      c_q_sin <= b_q * b_sin;
      c_q_cos <= b_q * b_cos;
      c_i_sin <= b_i * b_sin;
    end
  end

  // STAGE D: ROTATED SAMPLE
  // Both sums stay within +-32512 because the table peaks at 127, so bit 16
  // only repeats the sign and the floor shift by 7 is bits 15:7.
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  assign rotated_i = 17'(c_i_cos) + 17'(c_q_sin);
  assign rotated_q = 17'(c_q_cos) - 17'(c_i_sin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= c_valid;
      out_first <= c_first;
      out_last  <= c_last;
      out_i     <= rotated_i[15:7];
      out_q     <= rotated_q[15:7];
    end
  end

endmodule
