// Correlator partition searching LANES code phases per pass at one Doppler word.
module acq_corr #(
  parameter int LANES = acq_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [4:0]  cfg_energy_shift,
  input  logic        code_wr_en,
  input  logic [8:0]  code_wr_addr,
  input  logic [31:0] code_wr_data,
  input  logic        code_req,
  input  logic [4:0]  code_req_word,
  output logic [31:0] code_data,
  output logic        code_data_valid,
  input  logic        pass_start,
  input  logic [3:0]  pass_user,
  input  logic [10:0] pass_base,
  input  logic [3:0]  pass_lanes,
  input  logic        pass_first,
  input  logic        pass_last,
  input  logic [10:0] pass_range_first,
  input  logic [11:0] pass_range_count,
  input  logic [15:0] pass_freq,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        pass_done,
  output logic        peak_valid,
  output logic [41:0] peak_energy,
  output logic [10:0] peak_phase,
  output logic [20:0] peak_i,
  output logic [20:0] peak_q,
  output logic [15:0] peak_nbr_lo,
  output logic [15:0] peak_nbr_hi,
  output logic [31:0] peak_code0,
  output logic [31:0] peak_code1
);

  // SCAN
  // Chains are stitched by the flow, scan_in is left for it.
  assign scan_out = 2'b00;

  // BOUNDARY REGISTERS
  logic [4:0]  shift_q;
  logic        code_wr_en_q;
  logic [8:0]  code_wr_addr_q;
  logic [31:0] code_wr_data_q;
  logic        code_req_q;
  logic [4:0]  code_req_word_q;
  logic        pass_start_q;
  logic [3:0]  pass_user_q;
  logic [10:0] pass_base_q;
  logic [3:0]  pass_lanes_q;
  logic        pass_first_q;
  logic        pass_last_q;
  logic [10:0] pass_range_first_q;
  logic [11:0] pass_range_count_q;
  logic [15:0] pass_freq_q;
  logic        smp_valid_q;
  logic [15:0] smp_data_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_q            <= '0;
      code_wr_en_q       <= 1'b0;
      code_wr_addr_q     <= '0;
      code_wr_data_q     <= '0;
      code_req_q         <= 1'b0;
      code_req_word_q    <= '0;
      pass_start_q       <= 1'b0;
      pass_user_q        <= '0;
      pass_base_q        <= '0;
      pass_lanes_q       <= '0;
      pass_first_q       <= 1'b0;
      pass_last_q        <= 1'b0;
      pass_range_first_q <= '0;
      pass_range_count_q <= '0;
      pass_freq_q        <= '0;
      smp_valid_q        <= 1'b0;
      smp_data_q         <= '0;
    end else begin
      shift_q            <= cfg_energy_shift;
      code_wr_en_q       <= code_wr_en;
      code_wr_addr_q     <= code_wr_addr;
      code_wr_data_q     <= code_wr_data;
      code_req_q         <= code_req;
      code_req_word_q    <= code_req_word;
      pass_start_q       <= pass_start;
      pass_user_q        <= pass_user;
      pass_base_q        <= pass_base;
      pass_lanes_q       <= pass_lanes;
      pass_first_q       <= pass_first;
      pass_last_q        <= pass_last;
      pass_range_first_q <= pass_range_first;
      pass_range_count_q <= pass_range_count;
      pass_freq_q        <= pass_freq;
      smp_valid_q        <= smp_valid;
      smp_data_q         <= smp_data;
    end
  end

  // PASS CONTEXT
  // The next pass may start while the energy of this one is still being
  // worked out, so the fields move to a second set when the last sample of
  // the window enters the wipe-off.
  logic        window_last;
  logic [3:0]  stream_user;
  logic [10:0] stream_base;
  logic [3:0]  stream_lanes;
  logic        stream_first;
  logic        stream_last;
  logic [10:0] stream_range_first;
  logic [11:0] stream_range_count;
  logic [15:0] stream_freq;
  logic [3:0]  energy_user;
  logic [10:0] energy_base;
  logic [3:0]  energy_lanes;
  logic        energy_first;
  logic        energy_last;
  logic [10:0] energy_range_first;
  logic [11:0] energy_range_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_user        <= '0;
      stream_base        <= '0;
      stream_lanes       <= '0;
      stream_first       <= 1'b0;
      stream_last        <= 1'b0;
      stream_range_first <= '0;
      stream_range_count <= '0;
      stream_freq        <= '0;
    end else if (pass_start_q) begin
      stream_user        <= pass_user_q;
      stream_base        <= pass_base_q;
      stream_lanes       <= pass_lanes_q;
      stream_first       <= pass_first_q;
      stream_last        <= pass_last_q;
      stream_range_first <= pass_range_first_q;
      stream_range_count <= pass_range_count_q;
      stream_freq        <= pass_freq_q;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      energy_user        <= '0;
      energy_base        <= '0;
      energy_lanes       <= '0;
      energy_first       <= 1'b0;
      energy_last        <= 1'b0;
      energy_range_first <= '0;
      energy_range_count <= '0;
    end else if (window_last) begin
      energy_user        <= stream_user;
      energy_base        <= stream_base;
      energy_lanes       <= stream_lanes;
      energy_first       <= stream_first;
      energy_last        <= stream_last;
      energy_range_first <= stream_range_first;
      energy_range_count <= stream_range_count;
    end
  end

  // WIPE-OFF
  logic              row_valid [LANES+1];
  logic              row_first [LANES+1];
  logic              row_last  [LANES+1];
  logic signed [8:0] row_i     [LANES+1];
  logic signed [8:0] row_q     [LANES+1];
  logic              row_chip  [LANES+1];

  corr_wipe u_wipe (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start_q),
    .freq         (stream_freq),
    .sample_valid (smp_valid_q),
    .sample_data  (smp_data_q),
    .window_last  (window_last),
    .out_valid    (row_valid[0]),
    .out_first    (row_first[0]),
    .out_last     (row_last[0]),
    .out_i        (row_i[0]),
    .out_q        (row_q[0])
  );

  // CODE
  logic [31:0] code_read_data;
  logic        peak_code_read;
  logic        code_fetch;
  logic [4:0]  peak_code_word;

  corr_code #(
    .LANES (LANES)
  ) u_code (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_enable  (code_wr_en_q),
    .write_address (code_wr_addr_q),
    .write_data    (code_wr_data_q),
    .pass_start    (pass_start_q),
    .stream_user   (stream_user),
    .stream_base   (stream_base),
    .report_user   (energy_user),
    .peak_read     (peak_code_read),
    .peak_word     (peak_code_word),
    .request       (code_req_q),
    .request_word  (code_req_word_q),
    .chip          (row_chip[0]),
    .fetch         (code_fetch),
    .read_data     (code_read_data),
    .request_data  (code_data),
    .request_valid (code_data_valid)
  );

  // LANE ROW
  logic [LANES-1:0][20:0] sum_i;
  logic [LANES-1:0][20:0] sum_q;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    corr_lane u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .enable       (4'(j) < stream_lanes),
      .sample_valid (row_valid[j]),
      .sample_first (row_first[j]),
      .sample_last  (row_last[j]),
      .sample_i     (row_i[j]),
      .sample_q     (row_q[j]),
      .chip         (row_chip[j]),
      .next_valid   (row_valid[j+1]),
      .next_first   (row_first[j+1]),
      .next_last    (row_last[j+1]),
      .next_i       (row_i[j+1]),
      .next_q       (row_q[j+1]),
      .next_chip    (row_chip[j+1]),
      .sum_i        (sum_i[j]),
      .sum_q        (sum_q[j])
    );
  end

  // ENERGY
  logic        result_valid;
  logic        result_first;
  logic        result_last;
  logic        result_commanded;
  logic [41:0] result_energy;
  logic [10:0] result_phase;
  logic [20:0] result_i;
  logic [20:0] result_q;
  logic [10:0] pending_phase;
  logic [15:0] pending_value;
  logic        energy_read;
  logic [8:0]  energy_address;
  logic [63:0] energy_read_data;

  corr_energy #(
    .LANES (LANES)
  ) u_energy (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .start            (row_valid[1] & row_last[1]),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .lanes            (energy_lanes),
    .base             (energy_base),
    .pass_first       (energy_first),
    .pass_last        (energy_last),
    .range_first      (energy_range_first),
    .range_count      (energy_range_count),
    .shift            (shift_q),
    .read_enable      (energy_read),
    .read_address     (energy_address),
    .read_data        (energy_read_data),
    .result_valid     (result_valid),
    .result_first     (result_first),
    .result_last      (result_last),
    .result_commanded (result_commanded),
    .result_energy    (result_energy),
    .result_phase     (result_phase),
    .result_i         (result_i),
    .result_q         (result_q),
    .pending_phase    (pending_phase),
    .pending_value    (pending_value),
    .pass_done        (pass_done)
  );

  // PEAK
  corr_peak u_peak (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .result_valid     (result_valid),
    .result_first     (result_first),
    .result_last      (result_last),
    .result_commanded (result_commanded),
    .result_energy    (result_energy),
    .result_phase     (result_phase),
    .result_i         (result_i),
    .result_q         (result_q),
    .pending_phase    (pending_phase),
    .pending_value    (pending_value),
    .energy_data      (energy_read_data),
    .energy_read      (energy_read),
    .energy_address   (energy_address),
    .code_data        (code_read_data),
    .code_busy        (code_fetch),
    .code_read        (peak_code_read),
    .code_word        (peak_code_word),
    .peak_valid       (peak_valid),
    .peak_energy      (peak_energy),
    .peak_phase       (peak_phase),
    .peak_i           (peak_i),
    .peak_q           (peak_q),
    .peak_nbr_lo      (peak_nbr_lo),
    .peak_nbr_hi      (peak_nbr_hi),
    .peak_code0       (peak_code0),
    .peak_code1       (peak_code1)
  );

endmodule
