module corr_bench #(
  parameter int LANES = 12,
  parameter int SEED  = 1
) (
  input  logic clk,
  output logic finished,
  output int   errors
);

  // DEVICE
  logic        rst_n;
  logic [4:0]  cfg_energy_shift;
  logic        code_wr_en;
  logic [8:0]  code_wr_addr;
  logic [31:0] code_wr_data;
  logic        code_req;
  logic [4:0]  code_req_word;
  logic [31:0] code_data;
  logic        code_data_valid;
  logic        pass_start;
  logic [3:0]  pass_user;
  logic [10:0] pass_base;
  logic [3:0]  pass_lanes;
  logic        pass_first;
  logic        pass_last;
  logic [10:0] pass_range_first;
  logic [11:0] pass_range_count;
  logic [15:0] pass_freq;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic        pass_done;
  logic        peak_valid;
  logic [41:0] peak_energy;
  logic [10:0] peak_phase;
  logic [20:0] peak_i;
  logic [20:0] peak_q;
  logic [15:0] peak_nbr_lo;
  logic [15:0] peak_nbr_hi;
  logic [31:0] peak_code0;
  logic [31:0] peak_code1;
  logic [1:0]  scan_out;

  acq_corr #(
    .LANES (LANES)
  ) dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .cfg_energy_shift (cfg_energy_shift),
    .code_wr_en       (code_wr_en),
    .code_wr_addr     (code_wr_addr),
    .code_wr_data     (code_wr_data),
    .code_req         (code_req),
    .code_req_word    (code_req_word),
    .code_data        (code_data),
    .code_data_valid  (code_data_valid),
    .pass_start       (pass_start),
    .pass_user        (pass_user),
    .pass_base        (pass_base),
    .pass_lanes       (pass_lanes),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_range_first (pass_range_first),
    .pass_range_count (pass_range_count),
    .pass_freq        (pass_freq),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .pass_done        (pass_done),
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

  // REFERENCE STATE
  logic [31:0] code_memory [512];
  logic [15:0] window      [2048];
  int          sine_table  [64];
  int          wiped_i     [2048];
  int          wiped_q     [2048];
  int          chip_value  [1024];
  int          expect_i    [2048];
  int          expect_q    [2048];
  longint      expect_e    [2048];
  int          stored      [2048];   // energy memory as the partition should hold it
  bit          computed    [2048];
  bit          commanded   [2048];
  int unsigned random_state;
  int          cycle;
  string       name;

  // sweep under test
  int          sweep_user;
  int          sweep_first_phase;
  int          sweep_count;
  int          sweep_freq;
  int          sweep_shift;
  int          sweep_span;
  int          sweep_passes;
  int          peak_expect_phase;
  int          pass_lane_count [$];
  int          result_queue    [$];
  int          request_cycle   [$];
  logic [31:0] request_word    [$];

  // observations
  int          pass_done_count;
  int          pass_done_cycle;
  int          peak_valid_count;
  int          peak_valid_cycle;
  int          writes_in_pass;
  int          last_lane_edges;
  logic [41:0] held_energy;
  logic [10:0] held_phase;
  logic [20:0] held_i;
  logic [20:0] held_q;
  logic [15:0] held_lo;
  logic [15:0] held_hi;
  logic [31:0] held_code0;
  logic [31:0] held_code1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int chip_of(input int user, input int index);
    return code_memory[32 * user + index / 32][index % 32] ? -1 : 1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%s: FAIL cycle %0d: %s", name, cycle, message);
    end
  endtask

  // CYCLE COUNT AND MONITORS
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every energy result of every lane is checked against the reference sums.
  always @(posedge clk) begin
    if (rst_n && dut.result_valid) begin
      if (result_queue.size() == 0) begin
        fail("unexpected energy result");
      end else begin
        int phase;
        phase = result_queue.pop_front();
        if (dut.result_phase != 11'(phase)) begin
          fail($sformatf("result phase %0d, expected %0d", dut.result_phase, phase));
        end
        if ($signed(dut.result_i) != expect_i[phase] || $signed(dut.result_q) != expect_q[phase]) begin
          fail($sformatf("phase %0d sums %0d %0d, expected %0d %0d", phase,
                         $signed(dut.result_i), $signed(dut.result_q), expect_i[phase], expect_q[phase]));
        end
        if (longint'(dut.result_energy) != expect_e[phase]) begin
          fail($sformatf("phase %0d energy %0d, expected %0d", phase, dut.result_energy, expect_e[phase]));
        end
        if (dut.result_commanded != commanded[phase]) begin
          fail($sformatf("phase %0d commanded flag wrong", phase));
        end
      end
    end
  end

  always @(posedge dut.g_lane[LANES-1].u_lane.lane_clk) begin
    last_lane_edges++;
  end

  // pass_done must mark the cycle of the pass's last energy memory write.
  always @(posedge clk) begin
    if (rst_n) begin
      logic writing;
      writing = dut.u_energy.u_memory.enable & dut.u_energy.u_memory.write;
      if (writing) begin
        writes_in_pass++;
      end
      if (pass_done) begin
        pass_done_count++;
        pass_done_cycle = cycle;
        if (!writing) begin
          fail("pass_done without an energy write in the same cycle");
        end
        if (pass_lane_count.size() == 0) begin
          fail("unexpected pass_done");
        end else begin
          int lanes;
          lanes = pass_lane_count.pop_front();
          if (writes_in_pass != lanes) begin
            fail($sformatf("%0d energy writes in the pass, expected %0d", writes_in_pass, lanes));
          end
          if (last_lane_edges != ((lanes == LANES) ? 2048 : 0)) begin
            fail($sformatf("last lane clocked %0d times in a pass of %0d lanes", last_lane_edges, lanes));
          end
        end
        writes_in_pass = 0;
        last_lane_edges = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (peak_valid) begin
        peak_valid_count++;
        peak_valid_cycle = cycle;
        held_energy = peak_energy;
        held_phase  = peak_phase;
        held_i      = peak_i;
        held_q      = peak_q;
        held_lo     = peak_nbr_lo;
        held_hi     = peak_nbr_hi;
        held_code0  = peak_code0;
        held_code1  = peak_code1;
      end else if (peak_valid_count > 0) begin
        if (peak_energy != held_energy || peak_phase != held_phase || peak_i != held_i ||
            peak_q != held_q || peak_nbr_lo != held_lo || peak_nbr_hi != held_hi ||
            peak_code0 != held_code0 || peak_code1 != held_code1) begin
          fail("peak outputs changed between reports");
        end
      end
    end
  end

  // code_data must follow code_req by exactly four cycles.
  always @(posedge clk) begin
    if (rst_n) begin
      if (code_req) begin
        request_cycle.push_back(cycle + 4);
        request_word.push_back(code_memory[32 * sweep_user + int'(code_req_word)]);
      end
      if (code_data_valid) begin
        if (request_cycle.size() == 0) begin
          fail("code_data_valid without a request");
        end else begin
          int due;
          logic [31:0] word;
          due = request_cycle.pop_front();
          word = request_word.pop_front();
          if (due != cycle) begin
            fail($sformatf("code_data after %0d cycles", cycle - due + 4));
          end
          if (code_data != word) begin
            fail($sformatf("code_data %08x, expected %08x", code_data, word));
          end
        end
      end
    end
  end

  // REFERENCE
  task automatic compute_reference();
    bit found;
    longint best;
    sweep_span = (sweep_count + 2 < 2048) ? sweep_count + 2 : 2048;
    sweep_passes = (sweep_span + LANES - 1) / LANES;

    for (int n = 0; n < 2048; n++) begin
      int theta;
      int index;
      int sine;
      int cosine;
      int i;
      int q;
      theta  = (sweep_freq * n) & 16'hffff;
      index  = theta >> 10;
      sine   = sine_table[index];
      cosine = sine_table[(index + 16) % 64];
      i = int'($signed(window[n][15:8]));
      q = int'($signed(window[n][7:0]));
      wiped_i[n] = (i * cosine + q * sine) >>> 7;
      wiped_q[n] = (q * cosine - i * sine) >>> 7;
    end

    for (int c = 0; c < 1024; c++) begin
      chip_value[c] = chip_of(sweep_user, c);
    end

    found = 0;
    best = 0;
    for (int k = 0; k < sweep_span; k++) begin
      int phase;
      int sum_i;
      int sum_q;
      longint energy;
      longint shifted;
      phase = (sweep_first_phase - 1 + k) & 2047;
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < 2048; n++) begin
        int chip;
        chip = chip_value[((n - phase) & 2047) >> 1];
        sum_i += wiped_i[n] * chip;
        sum_q += wiped_q[n] * chip;
      end
      energy = longint'(sum_i) * sum_i + longint'(sum_q) * sum_q;
      shifted = energy >> sweep_shift;
      expect_i[phase] = sum_i;
      expect_q[phase] = sum_q;
      expect_e[phase] = energy;
      stored[phase] = (shifted > 65535) ? 65535 : int'(shifted);
      computed[phase] = 1;
      commanded[phase] = ((phase - sweep_first_phase) & 2047) < sweep_count;
      result_queue.push_back(phase);
      if (commanded[phase]) begin
        if (!found || energy > best) begin
          found = 1;
          best = energy;
          peak_expect_phase = phase;
        end
      end
    end
  endtask

  // STIMULUS
  task automatic write_codes(input int first, input int count);
    for (int a = first; a < first + count; a++) begin
      @(negedge clk);
      code_wr_en   = 1;
      code_wr_addr = 9'(a);
      code_wr_data = next_random();
      code_memory[a % 512] = code_wr_data;
    end
    @(negedge clk);
    code_wr_en = 0;
  endtask

  task automatic random_window(input int amplitude);
    for (int n = 0; n < 2048; n++) begin
      int i;
      int q;
      i = int'(next_random() % (2 * amplitude + 1)) - amplitude;
      q = int'(next_random() % (2 * amplitude + 1)) - amplitude;
      window[n] = {8'(i), 8'(q)};
    end
  endtask

  // Window that is the code of the user at the given phase plus noise.
  task automatic code_window(input int user, input int phase, input int amplitude, input int noise);
    for (int n = 0; n < 2048; n++) begin
      int chip;
      int i;
      int q;
      chip = chip_of(user, ((n - phase) & 2047) >> 1);
      i = chip * amplitude + int'(next_random() % (2 * noise + 1)) - noise;
      q = int'(next_random() % (2 * noise + 1)) - noise;
      i = (i > 127) ? 127 : (i < -128) ? -128 : i;
      window[n] = {8'(i), 8'(q)};
    end
  endtask

  task automatic run_pass(input int index);
    int base;
    int lanes;
    base  = (sweep_first_phase - 1 + index * LANES) & 2047;
    lanes = (sweep_span - index * LANES < LANES) ? sweep_span - index * LANES : LANES;
    pass_lane_count.push_back(lanes);
    for (int c = 0; c < 2064; c++) begin
      @(negedge clk);
      pass_start = (c == 0);
      if (c == 0) begin
        pass_user        = 4'(sweep_user);
        pass_base        = 11'(base);
        pass_lanes       = 4'(lanes);
        pass_first       = (index == 0);
        pass_last        = (index == sweep_passes - 1);
        pass_range_first = 11'(sweep_first_phase);
        pass_range_count = 12'(sweep_count);
        pass_freq        = 16'(sweep_freq);
      end else begin
        pass_user        = 4'(next_random());
        pass_base        = 11'(next_random());
        pass_lanes       = 4'(next_random());
        pass_first       = 1'(next_random());
        pass_last        = 1'(next_random());
        pass_range_first = 11'(next_random());
        pass_range_count = 12'(next_random());
        pass_freq        = 16'(next_random());
      end
      smp_valid = (c >= 16);
      smp_data  = (c >= 16) ? window[c - 16] : 16'(next_random());
    end
  endtask

  task automatic check_memory();
    for (int p = 0; p < 2048; p++) begin
      if (computed[p]) begin
        logic [63:0] word;
        int value;
        word  = dut.u_energy.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[p / 4];
        value = int'(word[16 * (p % 4) +: 16]);
        if (value != stored[p]) begin
          fail($sformatf("stored energy at phase %0d is %0d, expected %0d", p, value, stored[p]));
        end
      end
    end
  endtask

  // Exactly one report since the given count, on time and equal to the reference.
  task automatic check_report(input string label, input int user, input int phase, input int peaks_before);
    int chip0;
    int word0;
    int low;
    int high;

    if (peak_valid_count - peaks_before != 1) begin
      fail($sformatf("%s: %0d peak reports", label, peak_valid_count - peaks_before));
    end else if (peak_valid_cycle - pass_done_cycle > 4 || peak_valid_cycle <= pass_done_cycle) begin
      fail($sformatf("%s: peak_valid %0d cycles after pass_done", label, peak_valid_cycle - pass_done_cycle));
    end

    low   = (phase - 1) & 2047;
    high  = (phase + 1) & 2047;
    chip0 = ((2048 - phase) & 2047) / 2;
    word0 = chip0 / 32;
    if (int'(held_phase) != phase) begin
      fail($sformatf("%s: peak phase %0d, expected %0d", label, held_phase, phase));
    end
    if (longint'(held_energy) != expect_e[phase]) begin
      fail($sformatf("%s: peak energy %0d, expected %0d", label, held_energy, expect_e[phase]));
    end
    if ($signed(held_i) != expect_i[phase] || $signed(held_q) != expect_q[phase]) begin
      fail($sformatf("%s: peak sums %0d %0d, expected %0d %0d", label,
                     $signed(held_i), $signed(held_q), expect_i[phase], expect_q[phase]));
    end
    if (int'(held_lo) != stored[low] || int'(held_hi) != stored[high]) begin
      fail($sformatf("%s: neighbours %0d %0d, expected %0d %0d", label, held_lo, held_hi, stored[low], stored[high]));
    end
    if (held_code0 != code_memory[32 * user + word0] || held_code1 != code_memory[32 * user + (word0 + 1) % 32]) begin
      fail($sformatf("%s: peak code words %08x %08x, expected %08x %08x", label, held_code0, held_code1,
                     code_memory[32 * user + word0], code_memory[32 * user + (word0 + 1) % 32]));
    end
  endtask

  task automatic request_words(input string label);
    for (int r = 0; r < 3; r++) begin
      @(negedge clk);
      code_req      = 1;
      code_req_word = 5'(next_random());
      @(negedge clk);
      code_req      = 0;
      repeat (int'(next_random() % 6)) @(negedge clk);
    end
    @(negedge clk);
    code_req      = 1;
    code_req_word = 5'(next_random());
    @(negedge clk);
    code_req_word = 5'(next_random());
    @(negedge clk);
    code_req      = 0;
    repeat (8) @(negedge clk);
    if (request_cycle.size() != 0) begin
      fail($sformatf("%s: %0d code requests unanswered", label, request_cycle.size()));
      request_cycle.delete();
      request_word.delete();
    end
  endtask

  task automatic run_sweep(input int user, input int first_phase, input int count, input int freq,
                           input int shift, input string label);
    int done_before;
    int peaks_before;

    sweep_user        = user;
    sweep_first_phase = first_phase;
    sweep_count       = count;
    sweep_freq        = freq;
    sweep_shift       = shift;
    for (int p = 0; p < 2048; p++) begin
      computed[p] = 0;
    end
    compute_reference();

    @(negedge clk);
    cfg_energy_shift = 5'(shift);
    done_before  = pass_done_count;
    peaks_before = peak_valid_count;
    for (int k = 0; k < sweep_passes; k++) begin
      run_pass(k);
    end
    @(negedge clk);
    smp_valid = 0;

    for (int c = 0; c < 200 && peak_valid_count == peaks_before; c++) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);

    if (pass_done_count - done_before != sweep_passes) begin
      fail($sformatf("%s: %0d pass_done pulses for %0d passes", label, pass_done_count - done_before, sweep_passes));
    end
    if (result_queue.size() != 0) begin
      fail($sformatf("%s: %0d energy results missing", label, result_queue.size()));
      result_queue.delete();
    end
    check_report(label, user, peak_expect_phase, peaks_before);
    check_memory();
    $display("%s: %s: span %0d in %0d passes, peak %0d energy %0d, neighbours %0d %0d, report %0d cycles after pass_done",
             name, label, sweep_span, sweep_passes, held_phase, held_energy, held_lo, held_hi,
             peak_valid_cycle - pass_done_cycle);

    request_words(label);
  endtask

  // The second sweep's first pass_start comes gap cycles after the earliest
  // cycle the partition timing allows. The two phase ranges, guard phases
  // included, lie apart, so the reference of both sweeps is held at once.
  task automatic run_sweep_pair(input int gap);
    int          user        [2];
    int          first_phase [2];
    int          count       [2];
    int          span        [2];
    int          passes      [2];
    int          peak        [2];
    string       label       [2];
    logic [15:0] samples     [2][2048];
    int          shift;
    int          done_before;
    int          peaks_before;

    // REFERENCE OF BOTH SWEEPS
    shift          = 10 + int'(next_random() % 10);
    user[0]        = int'(next_random() % 16);
    user[1]        = (user[0] + 1 + int'(next_random() % 15)) % 16;
    first_phase[0] = int'(next_random() % 2048);
    first_phase[1] = (first_phase[0] + 512 + int'(next_random() % 1024)) % 2048;
    passes[0]      = 1 + gap % 3;
    passes[1]      = 1 + int'(next_random() % 3);
    for (int p = 0; p < 2048; p++) begin
      computed[p] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      span[s]  = (passes[s] - 1) * LANES + 1 + int'(next_random() % LANES);
      span[s]  = (span[s] < 3) ? 3 : span[s];
      count[s] = span[s] - 2;
      label[s] = $sformatf("gap %0d sweep %0d", gap, s);

      sweep_user        = user[s];
      sweep_first_phase = first_phase[s];
      sweep_count       = count[s];
      sweep_freq        = 0;
      sweep_shift       = shift;
      code_window(user[s], (first_phase[s] + int'(next_random() % count[s])) % 2048, 50, 30);
      compute_reference();
      peak[s]    = peak_expect_phase;
      samples[s] = window;
    end

    // PASSES
    @(negedge clk);
    cfg_energy_shift = 5'(shift);
    done_before  = pass_done_count;
    peaks_before = peak_valid_count;
    for (int s = 0; s < 2; s++) begin
      sweep_user        = user[s];
      sweep_first_phase = first_phase[s];
      sweep_count       = count[s];
      sweep_span        = span[s];
      sweep_passes      = passes[s];
      window            = samples[s];
      if (s == 1) begin
        for (int c = 0; c < gap; c++) begin
          @(negedge clk);
          smp_valid = 0;
          smp_data  = 16'(next_random());
        end
      end
      for (int k = 0; k < passes[s]; k++) begin
        run_pass(k);
        // The first sweep's report comes during this pass and is checked
        // before the second report can replace it.
        if (s == 1 && k == 0) begin
          check_report(label[0], user[0], peak[0], peaks_before);
        end
      end
    end
    @(negedge clk);
    smp_valid = 0;

    for (int c = 0; c < 200 && peak_valid_count - peaks_before < 2; c++) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);

    // SECOND REPORT AND MEMORY
    if (pass_done_count - done_before != passes[0] + passes[1]) begin
      fail($sformatf("%s: %0d pass_done pulses for %0d passes", label[1], pass_done_count - done_before,
                     passes[0] + passes[1]));
    end
    if (result_queue.size() != 0) begin
      fail($sformatf("%s: %0d energy results missing", label[1], result_queue.size()));
      result_queue.delete();
    end
    check_report(label[1], user[1], peak[1], peaks_before + 1);
    check_memory();
    $display("%s: gap %0d: %0d and %0d passes, peaks %0d and %0d, second report %0d cycles after pass_done",
             name, gap, passes[0], passes[1], peak[0], held_phase, peak_valid_cycle - pass_done_cycle);

    request_words(label[1]);
  endtask

  // SEQUENCE
  initial begin
    name = $sformatf("LANES=%0d", LANES);
    random_state = 32'h9e3779b9 ^ SEED;
    errors = 0;
    finished = 0;
    cycle = 0;
    pass_done_count = 0;
    peak_valid_count = 0;
    writes_in_pass = 0;
    last_lane_edges = 0;
    for (int k = 0; k < 64; k++) begin
      sine_table[k] = int'($floor(127.0 * $sin(2.0 * 3.14159265358979 * k / 64.0) + 0.5));
    end

    rst_n = 0;
    cfg_energy_shift = 10;
    code_wr_en = 0;
    code_wr_addr = 0;
    code_wr_data = 0;
    code_req = 0;
    code_req_word = 0;
    pass_start = 0;
    pass_user = 0;
    pass_base = 0;
    pass_lanes = 0;
    pass_first = 0;
    pass_last = 0;
    pass_range_first = 0;
    pass_range_count = 0;
    pass_freq = 0;
    smp_valid = 0;
    smp_data = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    write_codes(0, 512);

    // base near 2047, wrapping within the sweep
    random_window(100);
    run_sweep(3, 2040, 30, int'(next_random() % 65536), 10, "wrap");

    // single commanded phase with the guard phase at 2047
    run_sweep(5, 0, 1, int'(next_random() % 65536), 4, "one phase");

    // peaks on the edges of the range and on its guard phases
    code_window(7, 100, 60, 20);
    run_sweep(7, 100, 20, 0, 17, "lower edge");
    code_window(7, 119, 60, 20);
    run_sweep(7, 100, 20, 0, 17, "upper edge");
    code_window(7, 99, 60, 20);
    run_sweep(7, 100, 20, 0, 17, "below range");
    code_window(7, 120, 60, 20);
    run_sweep(7, 100, 20, 0, 17, "above range");

    // equal energies everywhere, the first commanded phase keeps the peak
    for (int n = 0; n < 2048; n++) begin
      window[n] = 16'h0000;
    end
    run_sweep(4, 300, 25, int'(next_random() % 65536), 10, "ties");

    // peak at 2047, next to the wrap of the phase
    code_window(2, 2047, 50, 30);
    run_sweep(2, 2040, 10, 0, 17, "phase 2047");

    // every phase, peak on the first computed phase (P - 1), weaker than the
    // peak of the sweep before
    code_window(9, 999, 40, 40);
    run_sweep(9, 1000, 2048, 0, 17, "full span");

    // saturated stored energies everywhere, then none
    random_window(120);
    run_sweep(1, 500, 40, int'(next_random() % 65536), 0, "saturation");
    run_sweep(1, 500, 40, int'(next_random() % 65536), 31, "shift 31");

    // new codes for one user, then random ranges and Doppler words
    write_codes(32 * 6, 32);
    for (int k = 0; k < 3; k++) begin
      random_window(int'(next_random() % 128));
      run_sweep(6, int'(next_random() % 2048), 1 + int'(next_random() % (3 * LANES)),
                int'(next_random() % 65536), int'(next_random() % 24), $sformatf("random %0d", k));
    end

    // next sweep at the earliest pass_start and up to 30 cycles later
    for (int gap = 0; gap <= 30; gap++) begin
      run_sweep_pair(gap);
    end

    $display("%s: %s with %0d errors", name, (errors == 0) ? "PASS" : "FAIL", errors);
    finished = 1;
  end

endmodule

module corr_unit_tb;

  logic clk;
  logic finished [3];
  int   errors   [3];

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  corr_bench #(.LANES(8),  .SEED(11)) u_bench_8  (.clk(clk), .finished(finished[0]), .errors(errors[0]));
  corr_bench #(.LANES(12), .SEED(12)) u_bench_12 (.clk(clk), .finished(finished[1]), .errors(errors[1]));
  corr_bench #(.LANES(14), .SEED(14)) u_bench_14 (.clk(clk), .finished(finished[2]), .errors(errors[2]));

  initial begin
    wait (finished[0] && finished[1] && finished[2]);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("CORR UNIT PASS");
    end else begin
      $display("CORR UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("CORR UNIT FAIL: timeout");
    $finish;
  end

endmodule
