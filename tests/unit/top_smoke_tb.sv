// Short end-to-end run of acq_top: capture, load, a detected user and its cancellation.
`timescale 1ns/1ps

module top_smoke_tb;

  localparam int LANES = acq_pkg::LANES;
  localparam int USER = 3;
  localparam int PLANT_PHASE = 1234;
  localparam int PLANT_FREQ = 1500;
  localparam int FREQ_STEP = 300;
  localparam int AMPLITUDE = 24;
  localparam int SWEEP_LEAD = 40;
  localparam int SWEEP_PHASES = 96;
  localparam int SWEEP_PASSES = (SWEEP_PHASES + 2 + LANES - 1) / LANES;
  localparam int THRESHOLD = 20000;
  localparam int PARTIAL_BURST = 100;
  localparam int PASS_LIMIT = 2080;
  localparam int CANCEL_LIMIT = 2080;
  localparam int WATCHDOG_CYCLES = 200000;

  // CLOCKS AND PORTS
  real         period_ns = 8.333;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_fclk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [3:0]  rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_data;
  logic [7:0]  scan_out;

  acq_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_fclk    (rx_fclk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("error at cycle %0d: %s", cycle, what);
    end
  endtask

  // REFERENCE ARITHMETIC
  int table_half [32] = '{0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126,
                          127, 126, 125, 122, 117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12};

  function automatic int sine(input int index);
    return index >= 32 ? -table_half[index - 32] : table_half[index];
  endfunction

  function automatic int cosine(input int index);
    return sine((index + 16) % 64);
  endfunction

  function automatic int table_index(input int frequency, input int n);
    return ((frequency * n) & 16'hffff) >> 10;
  endfunction

  logic [31:0] code_memory [512];
  int          sample_i [2048];
  int          sample_q [2048];

  function automatic int chip(input int user, input int n, input int phase);
    int half_chip;
    int chip_index;
    half_chip = (n - phase) & 2047;
    chip_index = half_chip >> 1;
    return code_memory[32 * user + chip_index / 32][chip_index % 32] ? -1 : 1;
  endfunction

  function automatic int clip(input int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

  function automatic void correlate(input int user, input int phase, input int frequency,
                                    output longint sum_i, output longint sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < 2048; n++) begin
      int k;
      int wipe_i;
      int wipe_q;
      k = table_index(frequency, n);
      wipe_i = (sample_i[n] * cosine(k) + sample_q[n] * sine(k)) >>> 7;
      wipe_q = (sample_q[n] * cosine(k) - sample_i[n] * sine(k)) >>> 7;
      sum_i += wipe_i * chip(user, n, phase);
      sum_q += wipe_q * chip(user, n, phase);
    end
  endfunction

  function automatic longint unsigned energy(input int user, input int phase, input int frequency);
    longint sum_i;
    longint sum_q;
    correlate(user, phase & 2047, frequency, sum_i, sum_q);
    return longint'(sum_i * sum_i + sum_q * sum_q);
  endfunction

  function automatic int stored(input longint unsigned value);
    return (value >> 10) > 65535 ? 65535 : int'(value >> 10);
  endfunction

  function automatic void cancel(input int user, input int phase, input int frequency,
                                 input longint sum_i, input longint sum_q);
    for (int n = 0; n < 2048; n++) begin
      longint replica_i;
      longint replica_q;
      int k;
      k = table_index(frequency, n);
      replica_i = (sum_i * cosine(k) - sum_q * sine(k) + 131072) >>> 18;
      replica_q = (sum_i * sine(k) + sum_q * cosine(k) + 131072) >>> 18;
      sample_i[n] = clip(sample_i[n] - chip(user, n, phase) * int'(replica_i));
      sample_q[n] = clip(sample_q[n] - chip(user, n, phase) * int'(replica_q));
    end
  endfunction

  // EXPECTED PEAK
  typedef struct {
    int              partition;
    int              phase;
    longint unsigned peak;
    longint          sum_i;
    longint          sum_q;
    int              frequency;
    int              lower;
    int              upper;
  } peak_t;

  function automatic peak_t expected_peak(input int user, input int first, input int count,
                                          input int first_freq, input int step);
    peak_t best;
    best.peak = 0;
    best.partition = -1;
    for (int k = 0; k < 4; k++) begin
      int              frequency;
      int              phase;
      longint unsigned peak;
      frequency = (first_freq + k * step) & 16'hffff;
      phase = first;
      peak = energy(user, first, frequency);
      for (int j = 1; j < count; j++) begin
        longint unsigned value;
        value = energy(user, first + j, frequency);
        if (value > peak) begin
          peak = value;
          phase = (first + j) & 2047;
        end
      end
      if (best.partition < 0 || peak > best.peak) begin
        best.partition = k;
        best.phase = phase;
        best.peak = peak;
        best.frequency = frequency;
      end
    end
    correlate(user, best.phase, best.frequency, best.sum_i, best.sum_q);
    best.lower = stored(energy(user, best.phase - 1, best.frequency));
    best.upper = stored(energy(user, best.phase + 1, best.frequency));
    return best;
  endfunction

  // COMMAND PORT
  task automatic send(input logic [31:0] word);
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    do begin
      @(posedge core_clk);
    end while (!cmd_ready);
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  task automatic sweep(input int user, input int first, input int count, input int first_freq,
                       input int step, input int threshold);
    send({4'h5, 4'(user), 11'(first), 2'b00, 11'(count - 1)});
    send({16'(first_freq), 16'(step)});
    send({16'd0, 16'(threshold)});
  endtask

  // RESULT PORT
  // The reader stalls one cycle in four to exercise the output registers.
  logic [31:0] result_words [$];
  int          result_cycles [$];

  always @(posedge core_clk) begin
    if (res_valid && res_ready) begin
      result_words.push_back(res_data);
      result_cycles.push_back(cycle);
    end
  end

  always @(negedge core_clk) begin
    res_ready <= core_rst_n && (cycle % 4 != 3);
  end

  task automatic take(output logic [31:0] word, output int at);
    while (result_words.size() == 0) begin
      @(posedge core_clk);
    end
    word = result_words.pop_front();
    at = result_cycles.pop_front();
  endtask

  task automatic expect_type(input logic [3:0] kind, output logic [31:0] word, output int at);
    take(word, at);
    check(word[31:28] == kind, $sformatf("record type %0h, expected %0h (word %08h)", word[31:28], kind, word));
  endtask

  // SAMPLE PORT
  // Two idle cycles lead each burst, since the receiver leaves reset and
  // flush on rx_fclk edges.
  task automatic rx_edge(input logic [3:0] nibble, input logic frame);
    rx_data = nibble;
    rx_frame = frame;
    #5;
    rx_fclk = ~rx_fclk;
    #5;
  endtask

  task automatic burst(input int count);
    repeat (4) begin
      rx_edge(4'h0, 1'b0);
    end
    for (int n = 0; n < count; n++) begin
      logic [7:0] i;
      logic [7:0] q;
      i = 8'(sample_i[n % 2048]);
      q = 8'(sample_q[n % 2048]);
      rx_edge(i[7:4], 1'b1);
      rx_edge(i[3:0], 1'b0);
      rx_edge(q[7:4], 1'b0);
      rx_edge(q[3:0], 1'b0);
    end
    repeat (4) begin
      rx_edge(4'h0, 1'b0);
    end
    #600;
  endtask

  // SCENARIO
  logic [31:0] lfsr = 32'hace1_2bd5;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  logic [31:0] word;
  int          at;
  int          start_at;
  int          detection_at;
  peak_t       first_peak;
  peak_t       second_peak;

  initial begin
    for (int w = 0; w < 512; w++) begin
      repeat (32) begin
        void'(next_random());
      end
      code_memory[w] = lfsr;
    end
    for (int n = 0; n < 2048; n++) begin
      int k;
      int sign;
      k = table_index(PLANT_FREQ, n);
      sign = chip(USER, n, PLANT_PHASE);
      sample_i[n] = clip((AMPLITUDE * sign * cosine(k)) / 127 + int'(next_random() % 9) - 4);
      sample_q[n] = clip((AMPLITUDE * sign * sine(k)) / 127 + int'(next_random() % 9) - 4);
    end

    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    check(cmd_ready, "cmd_ready within 8 cycles of reset release");

    // codes for all users in one packet
    send({4'h2, 7'd0, 9'd511, 3'd0, 9'd0});
    for (int w = 0; w < 512; w++) begin
      send(code_memory[w]);
    end

    // sweep before any window
    sweep(USER, 100, 10, 0, 0, 0);
    expect_type(4'h1, word, at);
    expect_type(4'h3, word, at);
    check(word == {4'h3, 4'(USER), 12'd0, 10'd0, 2'b10}, $sformatf("empty sweep end %08h", word));

    // one window, then a partial burst that is discarded
    send({4'h3, 27'd0, 1'b1});
    repeat (20) @(posedge core_clk);
    burst(2048);
    burst(PARTIAL_BURST);
    repeat (40) @(posedge core_clk);

    send({4'h6, 28'd0});
    expect_type(4'h5, word, at);
    check(word[27:0] == {15'd0, 5'd10, 1'b0, 1'b0, 1'b1, 1'b0, 2'd0, 2'd2},
          $sformatf("status before load %08h", word));
    take(word, at);
    check(word == 32'(2048 + PARTIAL_BURST), $sformatf("sample count %0d", word));

    send({4'h7, 28'd0});
    expect_type(4'h6, word, at);
    check(word[15:0] == 16'd1, $sformatf("partial windows %0d", word[15:0]));
    take(word, at);
    check(word == 32'd0, $sformatf("dropped samples %0d", word));

    send({4'h4, 28'd0});

    // search with a planted user
    first_peak = expected_peak(USER, PLANT_PHASE - SWEEP_LEAD, SWEEP_PHASES,
                               PLANT_FREQ - 2 * FREQ_STEP, FREQ_STEP);
    $display("expected peak: partition %0d phase %0d energy %0d", first_peak.partition,
             first_peak.phase, first_peak.peak);
    sweep(USER, PLANT_PHASE - SWEEP_LEAD, SWEEP_PHASES, PLANT_FREQ - 2 * FREQ_STEP, FREQ_STEP, THRESHOLD);

    expect_type(4'h1, word, at);
    start_at = at;
    check(word[27:0] == {4'(USER), 11'(PLANT_PHASE - SWEEP_LEAD), 2'b00, 11'(SWEEP_PHASES - 1)},
          $sformatf("sweep start %08h", word));

    expect_type(4'h2, word, at);
    detection_at = at;
    check(word[27:24] == 4'(USER), "detection user");
    check(word[23:22] == 2'(first_peak.partition), $sformatf("detection partition %0d", word[23:22]));
    check(word[21] == (first_peak.lower == 65535), "low neighbour flag");
    check(word[20] == (first_peak.upper == 65535), "high neighbour flag");
    check(word[19:11] == 9'd0, "detection word 0 spare bits");
    check(word[10:0] == 11'(first_peak.phase), $sformatf("detection phase %0d", word[10:0]));
    take(word, at);
    check(word == 32'd0, $sformatf("window start count %0d", word));
    take(word, at);
    check(word == {16'(first_peak.frequency), 6'd0, first_peak.peak[41:32]}, $sformatf("detection word 2 %08h", word));
    take(word, at);
    check(word == first_peak.peak[31:0], $sformatf("detection energy %08h", word));
    take(word, at);
    check(word == 32'(first_peak.sum_i), $sformatf("detection I %0d", $signed(word)));
    take(word, at);
    check(word == 32'(first_peak.sum_q), $sformatf("detection Q %0d", $signed(word)));
    take(word, at);
    check(word == {16'(first_peak.upper), 16'(first_peak.lower)}, $sformatf("detection neighbours %08h", word));

    expect_type(4'h3, word, at);
    check(word == {4'h3, 4'(USER), 12'(SWEEP_PASSES), 10'd0, 2'b01}, $sformatf("sweep end %08h", word));
    $display("search: %0d cycles for %0d passes, %0d per pass", at - start_at, SWEEP_PASSES, (at - start_at) / SWEEP_PASSES);
    check((at - start_at) / SWEEP_PASSES <= PASS_LIMIT, "cycles per pass");

    expect_type(4'h4, word, at);
    check(word == {4'h4, 4'(USER), 13'd0, 11'(first_peak.phase)}, $sformatf("cancel end %08h", word));
    $display("cancellation: %0d cycles from detection to cancel end", at - detection_at);
    check(at - detection_at <= CANCEL_LIMIT, "cancellation cycles");

    // the residual, searched at the detected phase with no threshold
    cancel(USER, first_peak.phase, first_peak.frequency, first_peak.sum_i, first_peak.sum_q);
    second_peak = expected_peak(USER, first_peak.phase, 1, PLANT_FREQ - 2 * FREQ_STEP, FREQ_STEP);
    $display("expected residual peak: partition %0d energy %0d", second_peak.partition, second_peak.peak);
    check(second_peak.peak < first_peak.peak / 1000, "cancellation leaves a small residual");
    sweep(USER, first_peak.phase, 1, PLANT_FREQ - 2 * FREQ_STEP, FREQ_STEP, 0);

    expect_type(4'h1, word, at);
    expect_type(4'h2, word, at);
    check(word[23:22] == 2'(second_peak.partition), $sformatf("residual partition %0d", word[23:22]));
    check(word[10:0] == 11'(first_peak.phase), "residual phase");
    take(word, at);
    take(word, at);
    check(word[9:0] == second_peak.peak[41:32], "residual energy high bits");
    take(word, at);
    check(word == second_peak.peak[31:0], $sformatf("residual energy %0d", word));
    take(word, at);
    check(word == 32'(second_peak.sum_i), $sformatf("residual I %0d", $signed(word)));
    take(word, at);
    check(word == 32'(second_peak.sum_q), $sformatf("residual Q %0d", $signed(word)));
    take(word, at);
    expect_type(4'h3, word, at);
    check(word == {4'h3, 4'(USER), 12'd1, 10'd0, 2'b01}, $sformatf("residual sweep end %08h", word));
    expect_type(4'h4, word, at);

    send({4'h6, 28'd0});
    expect_type(4'h5, word, at);
    check(word[27:0] == {15'd0, 5'd10, 1'b0, 1'b0, 1'b1, 1'b1, 2'd0, 2'd0},
          $sformatf("status after load %08h", word));
    take(word, at);

    repeat (20) @(posedge core_clk);
    check(result_words.size() == 0, "no stray records");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
