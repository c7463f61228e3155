// Acquisition engine top level with four correlator partitions.
module acq_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rx_data,
  input  logic        rx_frame,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = acq_pkg::LANES;

  // CLOCKS AND RESETS
  logic clk;
  logic rx_clk;
  logic rst_n;
  logic corr_rst_n;
  logic fifo_rd_rst_n;
  logic rx_core_rst_n;
  logic rx_rst_n_sync;
  logic rx_flush_rst_n;
  logic rx_flush;

  acq_clock_reset u_clock_reset (
    .core_clk_pin    (core_clk),
    .rx_fclk_pin     (rx_fclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n_pin  (core_rst_n),
    .rx_rst_n_pin    (rx_rst_n),
    .rx_flush        (rx_flush),
    .core_clk_root   (clk),
    .rx_clk_root     (rx_clk),
    .core_rst_n_sync (rst_n),
    .corr_rst_n      (corr_rst_n),
    .fifo_rd_rst_n   (fifo_rd_rst_n),
    .rx_core_rst_n   (rx_core_rst_n),
    .rx_rst_n_sync   (rx_rst_n_sync),
    .rx_flush_rst_n  (rx_flush_rst_n)
  );

  // RECEIVER
  logic        capture_enable;
  logic        fifo_wr_en;
  logic [15:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        overflow_toggle;
  logic        rx_clock_toggle;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_en;

  acq_rx_capture u_rx_capture (
    .rx_clk          (rx_clk),
    .rst_n           (rx_rst_n_sync),
    .flush_rst_n     (rx_flush_rst_n),
    .scan_en         (scan_en),
    .rx_data         (rx_data),
    .rx_frame        (rx_frame),
    .capture_en      (capture_enable),
    .wr_en           (fifo_wr_en),
    .wr_data         (fifo_wr_data),
    .wr_full         (fifo_wr_full),
    .overflow_toggle (overflow_toggle),
    .clock_toggle    (rx_clock_toggle)
  );

  acq_rx_fifo u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n_sync),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_en    (fifo_rd_en)
  );

  // CAPTURE BANKS
  logic [1:0]  bank_state_a;
  logic [1:0]  bank_state_b;
  logic        bank_full;
  logic [31:0] sample_count;
  logic        overflow;
  logic        overflow_clear;
  logic [15:0] partial_count;
  logic [31:0] drop_count;
  logic        drops_clear;
  logic        load_start;
  logic        load_read;
  logic [8:0]  load_address;
  logic        load_data_valid;
  logic [8:0]  load_data_address;
  logic [31:0] load_even_data;
  logic [31:0] load_odd_data;
  logic [31:0] load_start_count;
  logic        load_done;

  acq_capture_banks u_capture_banks (
    .clk               (clk),
    .rst_n             (rst_n),
    .fifo_rst_n        (fifo_rd_rst_n),
    .rx_core_rst_n     (rx_core_rst_n),
    .scan_en           (scan_en),
    .rd_valid          (fifo_rd_valid),
    .rd_data           (fifo_rd_data),
    .rd_en             (fifo_rd_en),
    .overflow_toggle   (overflow_toggle),
    .rx_clock_toggle   (rx_clock_toggle),
    .rx_flush          (rx_flush),
    .load_start        (load_start),
    .load_read         (load_read),
    .load_address      (load_address),
    .load_data_valid   (load_data_valid),
    .load_data_address (load_data_address),
    .load_even_data    (load_even_data),
    .load_odd_data     (load_odd_data),
    .load_start_count  (load_start_count),
    .load_done         (load_done),
    .bank_state_a      (bank_state_a),
    .bank_state_b      (bank_state_b),
    .bank_full         (bank_full),
    .sample_count      (sample_count),
    .overflow          (overflow),
    .overflow_clear    (overflow_clear),
    .partial_count     (partial_count),
    .drop_count        (drop_count),
    .drops_clear       (drops_clear)
  );

  // RESIDUAL BANK
  logic        search_start;
  logic        sample_valid;
  logic [15:0] sample_data;
  logic        cancel_start;
  logic [31:0] cancel_word;
  logic        cancel_word_fresh;
  logic        cancel_write_valid;
  logic [9:0]  cancel_write_index;
  logic [31:0] cancel_write_data;
  logic        cancel_write;
  logic        cancel_done;
  logic        window_loaded;
  logic [31:0] window_start_count;

  acq_residual u_residual (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_start         (load_start),
    .load_read          (load_read),
    .load_address       (load_address),
    .load_data_valid    (load_data_valid),
    .load_data_address  (load_data_address),
    .load_even_data     (load_even_data),
    .load_odd_data      (load_odd_data),
    .load_start_count   (load_start_count),
    .load_done          (load_done),
    .search_start       (search_start),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .cancel_start       (cancel_start),
    .cancel_word        (cancel_word),
    .cancel_word_fresh  (cancel_word_fresh),
    .cancel_write_valid (cancel_write_valid),
    .cancel_write_index (cancel_write_index),
    .cancel_write_data  (cancel_write_data),
    .cancel_write       (cancel_write),
    .cancel_done        (cancel_done),
    .window_loaded      (window_loaded),
    .window_start_count (window_start_count)
  );

  // COMMANDS AND RESULTS
  logic        command_ready;
  logic        result_valid;
  logic        packet_valid;
  logic [3:0]  packet_opcode;
  logic [31:0] packet_word0;
  logic [31:0] packet_word1;
  logic [31:0] packet_word2;
  logic        packet_take;
  logic [4:0]  energy_shift;
  logic        code_wr_en;
  logic [8:0]  code_wr_addr;
  logic [31:0] code_wr_data;
  logic [5:0]  result_free;
  logic        result_push;
  logic [31:0] result_data;

  acq_cmd_decoder u_cmd_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (command_ready),
    .cmd_data      (cmd_data),
    .packet_valid  (packet_valid),
    .packet_opcode (packet_opcode),
    .packet_word0  (packet_word0),
    .packet_word1  (packet_word1),
    .packet_word2  (packet_word2),
    .packet_take   (packet_take),
    .energy_shift  (energy_shift),
    .code_wr_en    (code_wr_en),
    .code_wr_addr  (code_wr_addr),
    .code_wr_data  (code_wr_data)
  );

  acq_result_port u_result_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (result_push),
    .push_data  (result_data),
    .free_words (result_free),
    .res_valid  (result_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // The handshake outputs come straight from registers. The core reset
  // reaches them on clock edges, so neighbours never see them change
  // between edges.
  assign cmd_ready = command_ready;
  assign res_valid = result_valid;

  // SEQUENCER
  logic             seq_pass_start;
  logic [3:0]       seq_pass_user;
  logic [10:0]      seq_pass_base;
  logic [3:0]       seq_pass_lanes;
  logic             seq_pass_first;
  logic             seq_pass_last;
  logic [10:0]      seq_pass_range_first;
  logic [11:0]      seq_pass_range_count;
  logic [3:0][15:0] seq_pass_freq;
  logic [3:0]       pass_done;
  logic [3:0]       peak_valid;
  logic [3:0][41:0] peak_energy;
  logic [3:0][10:0] peak_phase;
  logic [3:0][20:0] peak_i;
  logic [3:0][20:0] peak_q;
  logic [3:0][15:0] peak_nbr_lo;
  logic [3:0][15:0] peak_nbr_hi;
  logic [3:0][31:0] peak_code0;
  logic [3:0][31:0] peak_code1;
  logic [1:0]       winner;
  logic [20:0]      winner_i;
  logic [20:0]      winner_q;
  logic [15:0]      winner_freq;
  logic [10:0]      winner_phase;
  logic [31:0]      winner_code0;
  logic [31:0]      winner_code1;

  acq_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .packet_valid       (packet_valid),
    .packet_opcode      (packet_opcode),
    .packet_word0       (packet_word0),
    .packet_word1       (packet_word1),
    .packet_word2       (packet_word2),
    .packet_take        (packet_take),
    .energy_shift       (energy_shift),
    .capture_enable     (capture_enable),
    .bank_state_a       (bank_state_a),
    .bank_state_b       (bank_state_b),
    .bank_full          (bank_full),
    .sample_count       (sample_count),
    .overflow           (overflow),
    .overflow_clear     (overflow_clear),
    .partial_count      (partial_count),
    .drop_count         (drop_count),
    .drops_clear        (drops_clear),
    .load_start         (load_start),
    .load_done          (load_done),
    .window_loaded      (window_loaded),
    .window_start_count (window_start_count),
    .search_start       (search_start),
    .cancel_write       (cancel_write),
    .cancel_done        (cancel_done),
    .pass_start         (seq_pass_start),
    .pass_user          (seq_pass_user),
    .pass_base          (seq_pass_base),
    .pass_lanes         (seq_pass_lanes),
    .pass_first         (seq_pass_first),
    .pass_last          (seq_pass_last),
    .pass_range_first   (seq_pass_range_first),
    .pass_range_count   (seq_pass_range_count),
    .pass_freq          (seq_pass_freq),
    .pass_done          (pass_done),
    .peak_valid         (peak_valid),
    .peak_energy        (peak_energy),
    .peak_phase         (peak_phase),
    .peak_i             (peak_i),
    .peak_q             (peak_q),
    .peak_nbr_lo        (peak_nbr_lo),
    .peak_nbr_hi        (peak_nbr_hi),
    .peak_code0         (peak_code0),
    .peak_code1         (peak_code1),
    .cancel_start       (cancel_start),
    .winner             (winner),
    .winner_i           (winner_i),
    .winner_q           (winner_q),
    .winner_freq        (winner_freq),
    .winner_phase       (winner_phase),
    .winner_code0       (winner_code0),
    .winner_code1       (winner_code1),
    .result_free        (result_free),
    .result_push        (result_push),
    .result_data        (result_data)
  );

  // CANCELLATION
  logic [3:0]       code_req;
  logic [4:0]       code_req_word;
  logic [3:0]       code_data_valid;
  logic [3:0][31:0] code_data;

  acq_cancel u_cancel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (cancel_start),
    .winner          (winner),
    .amplitude_i     (winner_i),
    .amplitude_q     (winner_q),
    .frequency       (winner_freq),
    .phase           (winner_phase),
    .code_first      (winner_code0),
    .code_second     (winner_code1),
    .code_req        (code_req),
    .code_req_word   (code_req_word),
    .code_data_valid (code_data_valid),
    .code_data       (code_data),
    .read_word       (cancel_word),
    .read_word_fresh (cancel_word_fresh),
    .write_valid     (cancel_write_valid),
    .write_index     (cancel_write_index),
    .write_data      (cancel_write_data)
  );

  // BROADCAST
  logic [3:0]        pass_start;
  logic [3:0][3:0]   pass_user;
  logic [3:0][10:0]  pass_base;
  logic [3:0][3:0]   pass_lanes;
  logic [3:0]        pass_first;
  logic [3:0]        pass_last;
  logic [3:0][10:0]  pass_range_first;
  logic [3:0][11:0]  pass_range_count;
  logic [3:0][15:0]  pass_freq;
  logic [3:0]        smp_valid;
  logic [3:0][15:0]  smp_data;

  acq_broadcast u_broadcast (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pass_start_in       (seq_pass_start),
    .pass_user_in        (seq_pass_user),
    .pass_base_in        (seq_pass_base),
    .pass_lanes_in       (seq_pass_lanes),
    .pass_first_in       (seq_pass_first),
    .pass_last_in        (seq_pass_last),
    .pass_range_first_in (seq_pass_range_first),
    .pass_range_count_in (seq_pass_range_count),
    .pass_freq_in        (seq_pass_freq),
    .sample_valid_in     (sample_valid),
    .sample_data_in      (sample_data),
    .pass_start          (pass_start),
    .pass_user           (pass_user),
    .pass_base           (pass_base),
    .pass_lanes          (pass_lanes),
    .pass_first          (pass_first),
    .pass_last           (pass_last),
    .pass_range_first    (pass_range_first),
    .pass_range_count    (pass_range_count),
    .pass_freq           (pass_freq),
    .smp_valid           (smp_valid),
    .smp_data            (smp_data)
  );

  // PARTITIONS
  // Partition k takes scan_in[2k+1:2k] and drives scan_out[2k+1:2k].

  acq_corr u_corr0 (
    .core_clk         (clk),
    .core_rst_n       (corr_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .cfg_energy_shift (energy_shift),
    .code_wr_en       (code_wr_en),
    .code_wr_addr     (code_wr_addr),
    .code_wr_data     (code_wr_data),
    .code_req         (code_req[0]),
    .code_req_word    (code_req_word),
    .code_data        (code_data[0]),
    .code_data_valid  (code_data_valid[0]),
    .pass_start       (pass_start[0]),
    .pass_user        (pass_user[0]),
    .pass_base        (pass_base[0]),
    .pass_lanes       (pass_lanes[0]),
    .pass_first       (pass_first[0]),
    .pass_last        (pass_last[0]),
    .pass_range_first (pass_range_first[0]),
    .pass_range_count (pass_range_count[0]),
    .pass_freq        (pass_freq[0]),
    .smp_valid        (smp_valid[0]),
    .smp_data         (smp_data[0]),
    .pass_done        (pass_done[0]),
    .peak_valid       (peak_valid[0]),
    .peak_energy      (peak_energy[0]),
    .peak_phase       (peak_phase[0]),
    .peak_i           (peak_i[0]),
    .peak_q           (peak_q[0]),
    .peak_nbr_lo      (peak_nbr_lo[0]),
    .peak_nbr_hi      (peak_nbr_hi[0]),
    .peak_code0       (peak_code0[0]),
    .peak_code1       (peak_code1[0])
  );

  acq_corr u_corr1 (
    .core_clk         (clk),
    .core_rst_n       (corr_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .cfg_energy_shift (energy_shift),
    .code_wr_en       (code_wr_en),
    .code_wr_addr     (code_wr_addr),
    .code_wr_data     (code_wr_data),
    .code_req         (code_req[1]),
    .code_req_word    (code_req_word),
    .code_data        (code_data[1]),
    .code_data_valid  (code_data_valid[1]),
    .pass_start       (pass_start[1]),
    .pass_user        (pass_user[1]),
    .pass_base        (pass_base[1]),
    .pass_lanes       (pass_lanes[1]),
    .pass_first       (pass_first[1]),
    .pass_last        (pass_last[1]),
    .pass_range_first (pass_range_first[1]),
    .pass_range_count (pass_range_count[1]),
    .pass_freq        (pass_freq[1]),
    .smp_valid        (smp_valid[1]),
    .smp_data         (smp_data[1]),
    .pass_done        (pass_done[1]),
    .peak_valid       (peak_valid[1]),
    .peak_energy      (peak_energy[1]),
    .peak_phase       (peak_phase[1]),
    .peak_i           (peak_i[1]),
    .peak_q           (peak_q[1]),
    .peak_nbr_lo      (peak_nbr_lo[1]),
    .peak_nbr_hi      (peak_nbr_hi[1]),
    .peak_code0       (peak_code0[1]),
    .peak_code1       (peak_code1[1])
  );

  acq_corr u_corr2 (
    .core_clk         (clk),
    .core_rst_n       (corr_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .cfg_energy_shift (energy_shift),
    .code_wr_en       (code_wr_en),
    .code_wr_addr     (code_wr_addr),
    .code_wr_data     (code_wr_data),
    .code_req         (code_req[2]),
    .code_req_word    (code_req_word),
    .code_data        (code_data[2]),
    .code_data_valid  (code_data_valid[2]),
    .pass_start       (pass_start[2]),
    .pass_user        (pass_user[2]),
    .pass_base        (pass_base[2]),
    .pass_lanes       (pass_lanes[2]),
    .pass_first       (pass_first[2]),
    .pass_last        (pass_last[2]),
    .pass_range_first (pass_range_first[2]),
    .pass_range_count (pass_range_count[2]),
    .pass_freq        (pass_freq[2]),
    .smp_valid        (smp_valid[2]),
    .smp_data         (smp_data[2]),
    .pass_done        (pass_done[2]),
    .peak_valid       (peak_valid[2]),
    .peak_energy      (peak_energy[2]),
    .peak_phase       (peak_phase[2]),
    .peak_i           (peak_i[2]),
    .peak_q           (peak_q[2]),
    .peak_nbr_lo      (peak_nbr_lo[2]),
    .peak_nbr_hi      (peak_nbr_hi[2]),
    .peak_code0       (peak_code0[2]),
    .peak_code1       (peak_code1[2])
  );

  acq_corr u_corr3 (
    .core_clk         (clk),
    .core_rst_n       (corr_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .cfg_energy_shift (energy_shift),
    .code_wr_en       (code_wr_en),
    .code_wr_addr     (code_wr_addr),
    .code_wr_data     (code_wr_data),
    .code_req         (code_req[3]),
    .code_req_word    (code_req_word),
    .code_data        (code_data[3]),
    .code_data_valid  (code_data_valid[3]),
    .pass_start       (pass_start[3]),
    .pass_user        (pass_user[3]),
    .pass_base        (pass_base[3]),
    .pass_lanes       (pass_lanes[3]),
    .pass_first       (pass_first[3]),
    .pass_last        (pass_last[3]),
    .pass_range_first (pass_range_first[3]),
    .pass_range_count (pass_range_count[3]),
    .pass_freq        (pass_freq[3]),
    .smp_valid        (smp_valid[3]),
    .smp_data         (smp_data[3]),
    .pass_done        (pass_done[3]),
    .peak_valid       (peak_valid[3]),
    .peak_energy      (peak_energy[3]),
    .peak_phase       (peak_phase[3]),
    .peak_i           (peak_i[3]),
    .peak_q           (peak_q[3]),
    .peak_nbr_lo      (peak_nbr_lo[3]),
    .peak_nbr_hi      (peak_nbr_hi[3]),
    .peak_code0       (peak_code0[3]),
    .peak_code1       (peak_code1[3])
  );

endmodule
