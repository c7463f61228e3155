// Command execution, sweep and pass control, peak decision and result records.
module acq_sequencer #(
  parameter int LANES = acq_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,

  // packets from the decoder
  input  logic              packet_valid,
  input  logic [3:0]        packet_opcode,
  input  logic [31:0]       packet_word0,
  input  logic [31:0]       packet_word1,
  input  logic [31:0]       packet_word2,
  output logic              packet_take,
  input  logic [4:0]        energy_shift,

  // capture banks
  output logic              capture_enable,
  input  logic [1:0]        bank_state_a,
  input  logic [1:0]        bank_state_b,
  input  logic              bank_full,
  input  logic [31:0]       sample_count,
  input  logic              overflow,
  output logic              overflow_clear,
  input  logic [15:0]       partial_count,
  input  logic [31:0]       drop_count,
  output logic              drops_clear,
  output logic              load_start,
  input  logic              load_done,

  // residual bank
  input  logic              window_loaded,
  input  logic [31:0]       window_start_count,
  output logic              search_start,
  input  logic              cancel_write,
  input  logic              cancel_done,

  // pass control, broadcast to the partitions
  output logic              pass_start,
  output logic [3:0]        pass_user,
  output logic [10:0]       pass_base,
  output logic [3:0]        pass_lanes,
  output logic              pass_first,
  output logic              pass_last,
  output logic [10:0]       pass_range_first,
  output logic [11:0]       pass_range_count,
  output logic [3:0][15:0]  pass_freq,

  // partition reports
  input  logic [3:0]        pass_done,
  input  logic [3:0]        peak_valid,
  input  logic [3:0][41:0]  peak_energy,
  input  logic [3:0][10:0]  peak_phase,
  input  logic [3:0][20:0]  peak_i,
  input  logic [3:0][20:0]  peak_q,
  input  logic [3:0][15:0]  peak_nbr_lo,
  input  logic [3:0][15:0]  peak_nbr_hi,
  input  logic [3:0][31:0]  peak_code0,
  input  logic [3:0][31:0]  peak_code1,

  // cancellation
  output logic              cancel_start,
  output logic [1:0]        winner,
  output logic [20:0]       winner_i,
  output logic [20:0]       winner_q,
  output logic [15:0]       winner_freq,
  output logic [10:0]       winner_phase,
  output logic [31:0]       winner_code0,
  output logic [31:0]       winner_code1,

  // result FIFO
  input  logic [5:0]        result_free,
  output logic              result_push,
  output logic [31:0]       result_data
);

  localparam int PASS_CYCLES = 2064;
  localparam int SEARCH_LEAD = 12;      // residual read latency and broadcast stages ahead of smp_valid
  localparam int DECISION_LIMIT = 18;

  localparam logic [3:0] CAPTURE = 4'h3;
  localparam logic [3:0] LOAD = 4'h4;
  localparam logic [3:0] SWEEP = 4'h5;
  localparam logic [3:0] STATUS = 4'h6;
  localparam logic [3:0] DROPS = 4'h7;

  typedef enum logic [3:0] {
    IDLE,
    LOAD_WAIT,
    LOAD_RUN,
    STATUS_RECORD,
    DROPS_RECORD,
    SWEEP_SETUP,
    SWEEP_FIRST,
    PASS_RUN,
    PEAK_WAIT,
    DECIDE,
    SWEEP_END_RECORD,
    CANCEL_RUN,
    CANCEL_END_RECORD
  } state_t;

  state_t state;

  // SWEEP PARAMETERS
  logic [3:0]       sweep_user;
  logic [10:0]      sweep_first_phase;
  logic [10:0]      sweep_count_less;   // phase count - 1
  logic [15:0]      sweep_first_freq;
  logic [15:0]      sweep_step;
  logic [15:0]      sweep_threshold;
  logic [3:0][15:0] sweep_freq;
  logic [46:0]      threshold_full;
  logic [11:0]      span_left;
  logic [10:0]      next_base;
  logic [11:0]      passes;
  logic             last_issued;
  logic [11:0]      pass_timer;
  logic             sweep_no_window;
  logic             sweep_detected;

  // RECORD WRITER
  logic [6:0][31:0] record_words;
  logic [2:0]       record_left;
  logic [6:0][31:0] record_next;
  logic [2:0]       record_length;
  logic             room;
  logic             record_load;

  assign room = record_left == 3'd0 && !result_push && result_free >= 6'(record_length);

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
      record_words <= '0;
      record_left <= '0;
      result_push <= 1'b0;
      result_data <= '0;
    end else begin
      result_push <= 1'b0;
      if (record_load) begin
        record_words <= record_next;
        record_left <= record_length;
      end else if (record_left != 3'd0) begin
        result_push <= 1'b1;
        result_data <= record_words[0];
        record_words <= {32'd0, record_words[6:1]};
        record_left <= record_left - 3'd1;
      end
    end
  end

  // PEAK REPORTS
  // Only the energies get top input registers, since they feed the
  // comparison. The other peak outputs hold until the next report and are
  // taken straight from the partitions into the winner registers.
  logic [3:0]       peak_seen;
  logic [3:0][41:0] report_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_seen <= '0;
      report_energy <= '0;
    end else begin
      if (checks_on) assert (pass_done == 4'b0000 || pass_done == 4'b1111);
      for (int k = 0; k < 4; k++) begin
        if (state == SWEEP_SETUP) begin
          peak_seen[k] <= 1'b0;
        end else if (peak_valid[k]) begin
          peak_seen[k] <= 1'b1;
        end
        if (peak_valid[k]) begin
          report_energy[k] <= peak_energy[k];
        end
      end
    end
  end

  // FOUR-WAY SELECTION
  // Largest full-width energy, lowest partition on a tie. All six pairwise
  // comparisons run side by side, so that the pick waits for one 42-bit
  // comparison and two small selections, not for a comparison, a 42-bit
  // selection and a second comparison in series. The result is the same as
  // the two-round bracket: pick_01 and pick_23 choose each pair's larger
  // energy, and the comparison of those two is one of the four cross-pair
  // comparisons, chosen by pick_01 and pick_23. The threshold is compared
  // for all four in parallel so that the decision is registered together
  // with the winner.
  logic       pick_01;
  logic       pick_23;
  logic       gt_20;
  logic       gt_21;
  logic       gt_30;
  logic       gt_31;
  logic       pick_hi;
  logic [1:0] pick;
  logic [3:0] above;
  logic       winner_detect;
  logic [41:0] winner_energy;
  logic [15:0] winner_nbr_lo;
  logic [15:0] winner_nbr_hi;

  // Each comparison is a tree of (greater, equal) pairs, six levels for 42
  // bits: synthesis builds a plain '>' as a borrow ripple of about twenty
  // gates, which the routed top read as the worst path (setup -1.70 ns at
  // the slow corner, u_sequencer/winner_freq[13], of which 4.2 ns in the
  // comparison). Bits above 41 are padding that passes the lower result.
  function automatic logic greater(input logic [41:0] a, input logic [41:0] b);
    logic [63:0] gt;
    logic [63:0] eq;
    gt = '0;
    eq = '1;
    for (int i = 0; i < 42; i++) begin
      gt[i] = a[i] & ~b[i];
      eq[i] = ~(a[i] ^ b[i]);
    end
    for (int step = 1; step < 64; step = step * 2) begin
      for (int i = 0; i < 64; i = i + 2 * step) begin
        gt[i] = gt[i + step] | (eq[i + step] & gt[i]);
        eq[i] = eq[i + step] & eq[i];
      end
    end
    return gt[0];
  endfunction

  assign pick_01 = greater(report_energy[1], report_energy[0]);
  assign pick_23 = greater(report_energy[3], report_energy[2]);
  assign gt_20 = greater(report_energy[2], report_energy[0]);
  assign gt_21 = greater(report_energy[2], report_energy[1]);
  assign gt_30 = greater(report_energy[3], report_energy[0]);
  assign gt_31 = greater(report_energy[3], report_energy[1]);

  always_comb begin
    case ({pick_23, pick_01})
      2'b00: pick_hi = gt_20;
      2'b01: pick_hi = gt_21;
      2'b10: pick_hi = gt_30;
      default: pick_hi = gt_31;
    endcase
    pick = pick_hi ? {1'b1, pick_23} : {1'b0, pick_01};
    for (int k = 0; k < 4; k++) begin
      above[k] = 47'(report_energy[k]) >= threshold_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= '0;
      winner_detect <= 1'b0;
      winner_energy <= '0;
      winner_phase <= '0;
      winner_i <= '0;
      winner_q <= '0;
      winner_nbr_lo <= '0;
      winner_nbr_hi <= '0;
      winner_code0 <= '0;
      winner_code1 <= '0;
      winner_freq <= '0;
    end else if (state == PEAK_WAIT && peak_seen == 4'b1111) begin
      winner <= pick;
      winner_detect <= above[pick];
      winner_energy <= report_energy[pick];
      winner_phase <= peak_phase[pick];
      winner_i <= peak_i[pick];
      winner_q <= peak_q[pick];
      winner_nbr_lo <= peak_nbr_lo[pick];
      winner_nbr_hi <= peak_nbr_hi[pick];
      winner_code0 <= peak_code0[pick];
      winner_code1 <= peak_code1[pick];
      winner_freq <= sweep_freq[pick];
    end
  end

  // RECORDS
  always_comb begin
    record_next = '0;
    record_length = 3'd0;
    case (state)
      SWEEP_FIRST: begin
        record_next[0] = {4'h1, sweep_user, sweep_first_phase, 2'b00, sweep_count_less};
        record_length = 3'd1;
      end
      DECIDE: begin
        record_next[0] = {4'h2, sweep_user, winner, winner_nbr_lo == 16'hffff, winner_nbr_hi == 16'hffff,
                          9'd0, winner_phase};
        record_next[1] = window_start_count;
        record_next[2] = {winner_freq, 6'd0, winner_energy[41:32]};
        record_next[3] = winner_energy[31:0];
        record_next[4] = 32'($signed(winner_i));
        record_next[5] = 32'($signed(winner_q));
        record_next[6] = {winner_nbr_hi, winner_nbr_lo};
        record_length = 3'd7;
      end
      SWEEP_END_RECORD: begin
        record_next[0] = {4'h3, sweep_user, passes, 10'd0, sweep_no_window, sweep_detected};
        record_length = 3'd1;
      end
      CANCEL_END_RECORD: begin
        record_next[0] = {4'h4, sweep_user, 13'd0, winner_phase};
        record_length = 3'd1;
      end
      STATUS_RECORD: begin
        record_next[0] = {4'h5, 15'd0, energy_shift, 1'b0, overflow, capture_enable, window_loaded,
                          bank_state_b, bank_state_a};
        record_next[1] = sample_count;
        record_length = 3'd2;
      end
      DROPS_RECORD: begin
        record_next[0] = {4'h6, 12'd0, partial_count};
        record_next[1] = drop_count;
        record_length = 3'd2;
      end
      default: begin
      end
    endcase
  end

  assign record_load = record_length != 3'd0 && room && (state != DECIDE || winner_detect);
  assign overflow_clear = state == STATUS_RECORD && record_load;
  assign drops_clear = state == DROPS_RECORD && record_load;
  assign packet_take = state == IDLE && packet_valid;

  // COMMANDS AND PASSES
  logic [11:0] span;
  logic        issue_pass;
  logic        cancel_finished;

  assign span = 12'(sweep_count_less) + 12'd3 > 12'd2048 ? 12'd2048 : 12'(sweep_count_less) + 12'd3;
  assign issue_pass = (state == SWEEP_FIRST && record_load && window_loaded)
                   || (state == PASS_RUN && !last_issued && pass_timer == 12'(PASS_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_enable <= 1'b0;
      load_start <= 1'b0;
      search_start <= 1'b0;
      cancel_start <= 1'b0;
      sweep_user <= '0;
      sweep_first_phase <= '0;
      sweep_count_less <= '0;
      sweep_first_freq <= '0;
      sweep_step <= '0;
      sweep_threshold <= '0;
      sweep_freq <= '0;
      threshold_full <= '0;
      span_left <= '0;
      next_base <= '0;
      passes <= '0;
      last_issued <= 1'b0;
      pass_timer <= '0;
      sweep_no_window <= 1'b0;
      sweep_detected <= 1'b0;
      cancel_finished <= 1'b0;
    end else begin
      load_start <= 1'b0;
      search_start <= 1'b0;
      cancel_start <= 1'b0;
      pass_timer <= pass_timer + 12'd1;
      if (cancel_done) begin
        cancel_finished <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (packet_valid) begin
            case (packet_opcode)
              CAPTURE: capture_enable <= packet_word0[0];
              LOAD: state <= LOAD_WAIT;
              SWEEP: begin
                sweep_user <= packet_word0[27:24];
                sweep_first_phase <= packet_word0[23:13];
                sweep_count_less <= packet_word0[10:0];
                sweep_first_freq <= packet_word1[31:16];
                sweep_step <= packet_word1[15:0];
                sweep_threshold <= packet_word2[15:0];
                state <= SWEEP_SETUP;
              end
              STATUS: state <= STATUS_RECORD;
              DROPS: state <= DROPS_RECORD;
              default: begin
              end
            endcase
          end
        end

        // With capture disabled no bank can fill, so a LOAD finding none
        // full ends here rather than hold every later command.
        LOAD_WAIT: begin
          if (bank_full) begin
            load_start <= 1'b1;
            state <= LOAD_RUN;
          end else if (!capture_enable) begin
            state <= IDLE;
          end
        end

        LOAD_RUN: begin
          if (load_done) begin
            state <= IDLE;
          end
        end

        STATUS_RECORD, DROPS_RECORD: begin
          if (record_load) begin
            state <= IDLE;
          end
        end

        SWEEP_SETUP: begin
          sweep_freq[0] <= sweep_first_freq;
          sweep_freq[1] <= sweep_first_freq + sweep_step;
          sweep_freq[2] <= sweep_first_freq + {sweep_step[14:0], 1'b0};
          sweep_freq[3] <= sweep_first_freq + sweep_step + {sweep_step[14:0], 1'b0};
          threshold_full <= 47'(sweep_threshold) << energy_shift;
          span_left <= span;
          next_base <= sweep_first_phase - 11'd1;
          passes <= '0;
          last_issued <= 1'b0;
          sweep_no_window <= !window_loaded;
          sweep_detected <= 1'b0;
          state <= SWEEP_FIRST;
        end

        SWEEP_FIRST: begin
          if (record_load && window_loaded) begin
            state <= PASS_RUN;
          end else if (record_load) begin
            state <= SWEEP_END_RECORD;
          end
        end

        PASS_RUN: begin
          if (pass_timer == 12'(SEARCH_LEAD - 1)) begin
            search_start <= 1'b1;
            if (last_issued) begin
              state <= PEAK_WAIT;
            end
          end
        end

        PEAK_WAIT: begin
          if (peak_seen == 4'b1111) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (!winner_detect) begin
            state <= SWEEP_END_RECORD;
          end else if (record_load) begin
            cancel_start <= 1'b1;
            cancel_finished <= 1'b0;
            sweep_detected <= 1'b1;
            state <= SWEEP_END_RECORD;
          end
        end

        SWEEP_END_RECORD: begin
          if (record_load && sweep_detected) begin
            state <= CANCEL_RUN;
          end else if (record_load) begin
            state <= IDLE;
          end
        end

        CANCEL_RUN: begin
          if (cancel_finished) begin
            state <= CANCEL_END_RECORD;
          end
        end

        CANCEL_END_RECORD: begin
          if (record_load) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Each pass restarts the timer, so the next one follows 2,064 cycles later.
      if (issue_pass) begin
        pass_timer <= '0;
        next_base <= next_base + 11'(LANES);
        span_left <= span_left - 12'(LANES);
        passes <= passes + 12'd1;
        last_issued <= span_left <= 12'(LANES);
      end
    end
  end

  // PASS FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_user <= '0;
      pass_base <= '0;
      pass_lanes <= '0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      pass_range_first <= '0;
      pass_range_count <= '0;
      pass_freq <= '0;
    end else begin
      pass_start <= issue_pass;
      if (issue_pass) begin
        pass_user <= sweep_user;
        pass_base <= next_base;
        pass_lanes <= span_left >= 12'(LANES) ? 4'(LANES) : span_left[3:0];
        pass_first <= passes == 12'd0;
        pass_last <= span_left <= 12'(LANES);
        pass_range_first <= sweep_first_phase;
        pass_range_count <= 12'(sweep_count_less) + 12'd1;
        pass_freq <= sweep_freq;
      end
    end
  end

  // DECISION PATH CHECK
  // Counts from the last energy write of the sweep (cycle 0) to the first
  // residual write of its cancellation, unless the result FIFO had no room
  // for the detection record at the decision.
  logic [4:0] since_done;
  logic       decide_waited;
  logic       checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_done <= '0;
      decide_waited <= 1'b0;
      checking <= 1'b0;
    end else begin
      if (pass_done != 4'b0000) begin
        since_done <= 5'd1;
      end else if (since_done != 5'd31) begin
        since_done <= since_done + 5'd1;
      end
      decide_waited <= state == DECIDE;
      if (state == DECIDE && winner_detect && record_load) begin
        checking <= !decide_waited;
      end else if (cancel_write) begin
        checking <= 1'b0;
      end
      if (checking) begin
        if (checks_on) assert (since_done <= 5'(DECISION_LIMIT));
      end
    end
  end

endmodule
