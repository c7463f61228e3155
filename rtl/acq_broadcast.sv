// Two-stage broadcast of pass control and residual samples to the four partitions.
module acq_broadcast (
  input  logic              clk,
  input  logic              rst_n,

  // from the sequencer and the residual bank
  input  logic              pass_start_in,
  input  logic [3:0]        pass_user_in,
  input  logic [10:0]       pass_base_in,
  input  logic [3:0]        pass_lanes_in,
  input  logic              pass_first_in,
  input  logic              pass_last_in,
  input  logic [10:0]       pass_range_first_in,
  input  logic [11:0]       pass_range_count_in,
  input  logic [3:0][15:0]  pass_freq_in,
  input  logic              sample_valid_in,
  input  logic [15:0]       sample_data_in,

  // per-partition final registers
  output logic [3:0]        pass_start,
  output logic [3:0][3:0]   pass_user,
  output logic [3:0][10:0]  pass_base,
  output logic [3:0][3:0]   pass_lanes,
  output logic [3:0]        pass_first,
  output logic [3:0]        pass_last,
  output logic [3:0][10:0]  pass_range_first,
  output logic [3:0][11:0]  pass_range_count,
  output logic [3:0][15:0]  pass_freq,
  output logic [3:0]        smp_valid,
  output logic [3:0][15:0]  smp_data
);

  // COMMON STAGE
  logic             start_common;
  logic [3:0]       user_common;
  logic [10:0]      base_common;
  logic [3:0]       lanes_common;
  logic             first_common;
  logic             last_common;
  logic [10:0]      range_first_common;
  logic [11:0]      range_count_common;
  logic [3:0][15:0] freq_common;
  logic             valid_common;
  logic [15:0]      data_common;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_common <= 1'b0;
      user_common <= '0;
      base_common <= '0;
      lanes_common <= '0;
      first_common <= 1'b0;
      last_common <= 1'b0;
      range_first_common <= '0;
      range_count_common <= '0;
      freq_common <= '0;
      valid_common <= 1'b0;
      data_common <= '0;
    end else begin
      start_common <= pass_start_in;
      user_common <= pass_user_in;
      base_common <= pass_base_in;
      lanes_common <= pass_lanes_in;
      first_common <= pass_first_in;
      last_common <= pass_last_in;
      range_first_common <= pass_range_first_in;
      range_count_common <= pass_range_count_in;
      freq_common <= pass_freq_in;
      valid_common <= sample_valid_in;
      data_common <= sample_data_in;
    end
  end

  // PARTITION STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= '0;
      pass_user <= '0;
      pass_base <= '0;
      pass_lanes <= '0;
      pass_first <= '0;
      pass_last <= '0;
      pass_range_first <= '0;
      pass_range_count <= '0;
      pass_freq <= '0;
      smp_valid <= '0;
      smp_data <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        pass_start[k] <= start_common;
        pass_user[k] <= user_common;
        pass_base[k] <= base_common;
        pass_lanes[k] <= lanes_common;
        pass_first[k] <= first_common;
        pass_last[k] <= last_common;
        pass_range_first[k] <= range_first_common;
        pass_range_count[k] <= range_count_common;
        pass_freq[k] <= freq_common[k];
        smp_valid[k] <= valid_common;
        smp_data[k] <= data_common;
      end
    end
  end

endmodule
