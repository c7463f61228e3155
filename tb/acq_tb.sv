// Top-level bench of acq_top, driven by the generated cases
`timescale 1ns/1ps

module acq_tb;

  // TIMING
  localparam real RX_HALF_NS = 10.0;
  localparam real RX_VALID_NS = 1.6;
  localparam real RX_GAP_NS = 400.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int LEAD_IN_CYCLES = 2;
  localparam int DRAIN_TAIL_CYCLES = 2;
  localparam int RESET_CYCLES = 4;
  localparam int WAKE_RX_CYCLES = 3;
  localparam int READY_CYCLES = 8;
  localparam int PHASE_STEPS = 16;
  localparam int LOAD_PASS_CYCLES = 512;
  localparam int STALL_CYCLES = 100000;
  localparam int SWEEP_PASS_CYCLES = 2064;
  localparam int SETTLE_CYCLES = 400;
  localparam int MAX_ERRORS = 8;
  localparam int FIGURE_PASSES = 8;
  localparam int IDLE_PACKETS = 16;
  localparam int HELD_PACKET_CYCLES = 3;
  localparam real WATCHDOG_NS = 20.0e6;

  // RECORD TYPES
  localparam logic [3:0] REC_SWEEP_START = 4'h1;
  localparam logic [3:0] REC_DETECTION = 4'h2;
  localparam logic [3:0] REC_SWEEP_END = 4'h3;
  localparam logic [3:0] REC_CANCEL_END = 4'h4;
  localparam logic [3:0] REC_STATUS = 4'h5;
  localparam logic [3:0] REC_DROP_COUNT = 4'h6;

  // OPCODES
  localparam logic [3:0] OP_REG_WRITE = 4'h1;
  localparam logic [3:0] OP_CODE_WRITE = 4'h2;
  localparam logic [3:0] OP_CAPTURE = 4'h3;
  localparam logic [3:0] OP_LOAD = 4'h4;
  localparam logic [3:0] OP_SWEEP = 4'h5;
  localparam logic [3:0] OP_STATUS = 4'h6;
  localparam logic [3:0] OP_DROPS = 4'h7;

  // STATUS FIELDS
  localparam logic [4:0] ENERGY_SHIFT_RESET = 5'd10;
  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FULL = 2'd2;

  // CASE PERTURBATIONS
  localparam int PLAIN = 0;
  localparam int RX_RESET_LATE = 1;
  localparam int RX_RESET_PHASES = 2;
  localparam int RESULTS_BACKED_UP = 3;

  // Status records queued with res_ready low, and words then let out, so
  // that the decision, SWEEP_START, SWEEP_END or CANCEL_END meets a full
  // result FIFO. With the port register it holds 33 words.
  localparam int BACKED_UP[4][2] = '{'{14, 0}, '{17, 1}, '{13, 1}, '{12, 0}};

  // Cycles after SWEEP_START of reset_nocodes: code lead, samples, end of the
  // first pass, energy of the last pass, neighbour reread and cancellation. The
  // partition reset follows the pin by three edges. Where the last column is
  // set, the next case rewrites a code as soon as the reset ends.
  localparam int SWEEP_RESET_POINTS[6][3] = '{'{0, 3, 1}, '{20, 2000, 0}, '{2058, 2085, 0}, '{6190, 6200, 0},
                                              '{6201, 6206, 1}, '{6230, 8270, 1}};

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_fclk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [3:0] rx_data = 4'bxxxx;
  logic rx_frame = 1'bx;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_data = 32'h0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Both reset pins are high for the first few cycles and then fall, so that
  // every reset net behind a synchronizer falls once. A simulated register is
  // cleared only on that edge or on its own clock edge, and without it those
  // behind a stopped or gated clock would keep their random start.
  bit waking = 1'b1;

  acq_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n | waking),
    .rx_fclk (rx_fclk),
    .rx_rst_n (rx_rst_n | waking),
    .rx_data (rx_data),
    .rx_frame (rx_frame),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data (cmd_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data (res_data),
    .scan_clk (scan_clk),
    .scan_mode (scan_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  bit verbose = 1'b0;
  real period_ns = 8.333;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The scan clock runs in every test, since func mode must ignore it.
  initial begin
    forever begin
      #(SCAN_HALF_NS);
      scan_clk = ~scan_clk;
    end
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit <= 0) return 0;
    return int'({1'b0, random_state[62:32]} % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1 << 20)) / real'(1 << 20);
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
  endfunction

  // VERDICT
  int errors = 0;
  bit search_measured = 1'b0;
  bit cancel_measured = 1'b0;
  real search_pass_cycles = 0.0;
  longint cancel_pass_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (search_measured) $display("FIGURE search_pass_cycles %0.2f", search_pass_cycles);
    if (cancel_measured) $display("FIGURE cancel_pass_cycles %0d", cancel_pass_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  // EXPECTED RESULTS
  logic [31:0] expect_word[$];
  logic [31:0] expect_mask[$];
  logic [3:0] expect_kind[$];  // record type on a record's first word, 0 on the others
  string expect_origin[$];
  int expect_index[$];
  longint receive_cycle[$];
  bit receive_measured[$];
  logic [31:0] received_words[$];
  int received = 0;

  function automatic int record_words(logic [3:0] kind);
    case (kind)
      REC_DETECTION: return 7;
      REC_STATUS, REC_DROP_COUNT: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic void expect_words(string origin, logic [31:0] words[$], logic [31:0] masks[$], int position);
    int left = 0;
    foreach (words[i]) begin
      logic [3:0] kind = 4'h0;
      if (left == 0) begin
        kind = words[i][31:28];
        left = record_words(kind);
      end
      left--;
      expect_word.insert(position + i, words[i]);
      expect_mask.insert(position + i, masks[i]);
      expect_kind.insert(position + i, kind);
      expect_origin.insert(position + i, origin);
      expect_index.insert(position + i, i);
    end
  endfunction

  function automatic void expect_record(string origin, logic [31:0] words[$], logic [31:0] masks[$]);
    expect_words(origin, words, masks, expect_word.size());
  endfunction

  function automatic void expect_exact(string origin, logic [31:0] words[$]);
    logic [31:0] masks[$];
    foreach (words[i]) masks.push_back(32'hFFFF_FFFF);
    expect_record(origin, words, masks);
  endfunction

  // Results lost to a core reset
  function automatic void forget_pending_results();
    while (expect_word.size() > received) begin
      void'(expect_word.pop_back());
      void'(expect_mask.pop_back());
      void'(expect_kind.pop_back());
      void'(expect_origin.pop_back());
      void'(expect_index.pop_back());
    end
  endfunction

  function automatic string place(int index);
    if (index >= expect_word.size()) return $sformatf("result word %0d", index);
    return $sformatf("result word %0d (%s word %0d)", index, expect_origin[index], expect_index[index]);
  endfunction

  function automatic void take_figures(int index, logic [31:0] word);
    if (expect_kind[index] == REC_SWEEP_END && word[23:12] >= FIGURE_PASSES) begin
      for (int first = index - 1; first >= 0 && expect_origin[first] == expect_origin[index]; first--) begin
        if (expect_kind[first] == REC_SWEEP_START) begin
          if (receive_measured[first] && receive_measured[index]) begin
            real per_pass = real'(receive_cycle[index] - receive_cycle[first]) / real'(word[23:12]);
            if (!search_measured || per_pass > search_pass_cycles) search_pass_cycles = per_pass;
            search_measured = 1'b1;
          end
          break;
        end
      end
    end
    if (expect_kind[index] == REC_CANCEL_END) begin
      for (int first = index - 1; first >= 0 && expect_origin[first] == expect_origin[index]; first--) begin
        if (expect_kind[first] == REC_DETECTION) begin
          if (receive_measured[first] && receive_measured[index]) begin
            longint cycles = receive_cycle[index] - receive_cycle[first];
            if (!cancel_measured || cycles > cancel_pass_cycles) cancel_pass_cycles = cycles;
            cancel_measured = 1'b1;
          end
          break;
        end
      end
    end
  endfunction

  // COMMAND AND RESULT PORTS
  logic [31:0] command_queue[$];
  bit offering = 1'b0;
  int command_gap = 0;
  int gap_limit = 3;
  int accepted = 0;
  int ready_percent = 100;
  bit measuring = 1'b0;
  bit stall_mode = 1'b0;
  longint hold_until = 0;
  longint cycle = 0;
  longint last_accept = 0;
  longint last_receive = 0;
  bit seen_cmd_ready = 1'b0;
  bit seen_res_valid = 1'b0;
  logic [31:0] seen_res_data = 32'h0;
  bit held_valid = 1'b0;
  logic [31:0] held_data = 32'h0;
  bit judge_reset = 1'b0;
  realtime reset_asserted_at = 0.0;
  bit ready_since_release = 1'b0;

  bit back_to_back = 1'b0;

  function automatic int next_gap();
    if (back_to_back) return 0;
    if (random_below(16) == 0) return random_between(4, 24);
    return random_below(gap_limit + 1);
  endfunction

  function automatic void receive_word(logic [31:0] word);
    int index = received;
    received++;
    last_receive = cycle;
    receive_cycle.push_back(cycle);
    received_words.push_back(word);
    receive_measured.push_back(measuring);
    if (verbose) $display("%0d: %s got %08h", cycle, place(index), word);
    if (index >= expect_word.size()) begin
      fail($sformatf("extra result word %0d: got %08h, expected nothing", index, word));
      return;
    end
    if (((word ^ expect_word[index]) & expect_mask[index]) != 32'h0)
      fail($sformatf("%s: got %08h, expected %08h under mask %08h",
                     place(index), word, expect_word[index], expect_mask[index]));
    take_figures(index, word);
  endfunction

  function automatic void flush_commands();
    command_queue.delete();
    offering = 1'b0;
    command_gap = 0;
    cmd_valid = 1'b0;
  endfunction

  // words taken one per cycle while results are held back
  int let_out = 0;

  function automatic bit ready_now();
    if (measuring || !core_rst_n) return 1'b1;
    if (cycle < hold_until && let_out > 0) begin
      let_out--;
      return 1'b1;
    end
    if (cycle < hold_until) return 1'b0;
    return random_below(100) < ready_percent;
  endfunction

  // Outputs are sampled mid-cycle, where they hold what the next rising edge sees.
  always @(negedge core_clk) begin
    seen_cmd_ready = cmd_ready;
    seen_res_valid = res_valid;
    seen_res_data = res_data;
    if (core_rst_n && cmd_ready) ready_since_release = 1'b1;
    if (core_rst_n && judge_reset && ($isunknown(cmd_ready) || $isunknown(res_valid)))
      fail("cmd_ready or res_valid unknown after reset");
  end

  // once per reset
  bit reset_output_seen = 1'b0;

  // The core reset asserts on clock edges, so the handshakes must be low from its second edge on.
  int edges_in_reset = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) edges_in_reset = 0;
    else edges_in_reset++;
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      reset_output_seen = 1'b0;
    end else if (judge_reset && edges_in_reset >= 2 && !reset_output_seen && (cmd_ready !== 1'b0 || res_valid !== 1'b0)) begin
      reset_output_seen = 1'b1;
      fail($sformatf("cmd_ready %b and res_valid %b %0.3f ns into the core reset", cmd_ready, res_valid,
                     $realtime - reset_asserted_at));
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;

      // handshakes of this edge
      if (core_rst_n) begin
        if (held_valid && (!seen_res_valid || seen_res_data != held_data))
          fail($sformatf("res_valid %b, res_data %08h after %08h was held with res_ready low",
                         seen_res_valid, seen_res_data, held_data));
        if (seen_res_valid && res_ready) receive_word(seen_res_data);
        held_valid = seen_res_valid && !res_ready;
        held_data = seen_res_data;
        if (offering && seen_cmd_ready) begin
          void'(command_queue.pop_front());
          offering = 1'b0;
          accepted++;
          last_accept = cycle;
          if (verbose) $display("%0d: command %08h taken", cycle, cmd_data);
          command_gap = next_gap();
        end
      end else begin
        held_valid = 1'b0;
      end

      // inputs for the next edge
      #(period_ns / 8.0);
      if (!offering) begin
        if (command_gap > 0) command_gap--;
        else if (command_queue.size() > 0) offering = 1'b1;
      end
      cmd_valid = offering;
      cmd_data = offering ? command_queue[0] : random_word();
      res_ready = ready_now();
    end
  end

  // SAMPLE PORT
  bit rx_abort = 1'b0;
  bit burst_busy = 1'b0;
  int rx_samples_sent = 0;
  realtime rx_stopped_at = 0.0;

  // A two-state simulator turns X into a constant, so there the lanes carry random values instead.
  task automatic rx_invalid();
    logic [4:0] unknown = 5'bxxxxx;
    if ($isunknown(unknown)) {rx_frame, rx_data} = unknown;
    else {rx_frame, rx_data} = 5'(random_below(32));
  endtask

  // One rx_fclk cycle, from a falling edge
  task automatic rx_cycle(logic [3:0] rise_nibble, logic rise_frame, logic [3:0] fall_nibble, logic fall_frame);
    #(RX_VALID_NS);
    rx_invalid();
    #(RX_HALF_NS - 2.0 * RX_VALID_NS);
    rx_data = rise_nibble;
    rx_frame = rise_frame;
    #(RX_VALID_NS);
    rx_fclk = 1'b1;
    #(RX_VALID_NS);
    rx_invalid();
    #(RX_HALF_NS - 2.0 * RX_VALID_NS);
    rx_data = fall_nibble;
    rx_frame = fall_frame;
    #(RX_VALID_NS);
    rx_fclk = 1'b0;
  endtask

  task automatic rx_idle(int cycles);
    repeat (cycles) rx_cycle(4'(random_below(16)), 1'b0, 4'(random_below(16)), 1'b0);
  endtask

  task automatic rx_sample(logic [15:0] sample);
    rx_cycle(sample[15:12], 1'b1, sample[11:8], 1'b0);
    rx_cycle(sample[7:4], 1'b0, sample[3:0], 1'b0);
    rx_samples_sent++;
  endtask

  // Restart at a random phase
  task automatic rx_start();
    realtime stopped = $realtime - rx_stopped_at;
    if (stopped < RX_GAP_NS) #(RX_GAP_NS - stopped);
    #(random_fraction() * 2.0 * RX_HALF_NS);
  endtask

  task automatic rx_stop();
    rx_stopped_at = $realtime;
    #(RX_VALID_NS);
    rx_invalid();
  endtask

  // A lead-in gives the receiver the rising edges that release its flush.
  task automatic send_burst(int first, int count, int tail, int lead_in);
    if (first < 0 || count < 0 || first + count > case_samples.size()) begin
      fail($sformatf("burst %0d %0d lies outside the %0d samples of %s", first, count, case_samples.size(), case_name));
      return;
    end
    burst_busy = 1'b1;
    rx_start();
    rx_idle(lead_in);
    for (int n = 0; n < count && !rx_abort; n++) rx_sample(case_samples[first + n][15:0]);
    if (!rx_abort) rx_idle(tail);
    rx_stop();
    burst_busy = 1'b0;
  endtask

  function automatic int add_random_samples(int count);
    int first = case_samples.size();
    repeat (count) case_samples.push_back(32'(random_below(1 << 16)));
    return first;
  endfunction

  // CASE FILES
  string case_name = "";
  logic [31:0] case_samples[$];
  logic [31:0] case_commands[$];
  string case_steps[$];
  int case_base = 0;
  bit abort_case = 1'b0;
  bit case_running = 1'b0;
  bit late_reset_pending = 1'b0;

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string clean_line(string line);
    int first = 0;
    int stop = line.len();
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == "#" || (line.getc(i) == "/" && i + 1 < line.len() && line.getc(i + 1) == "/")) begin
        stop = i;
        break;
      end
    end
    while (first < stop && is_space(line.getc(first))) first++;
    while (stop > first && is_space(line.getc(stop - 1))) stop--;
    return stop > first ? line.substr(first, stop - 1) : "";
  endfunction

  function automatic void split_words(string line, output string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line.getc(i))) begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic void read_lines(string path, output string lines[$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = clean_line(line);
      if (line.len() > 0) lines.push_back(line);
    end
    $fclose(file);
  endfunction

  function automatic void read_hex(string path, output logic [31:0] words[$]);
    string lines[$];
    words.delete();
    read_lines(path, lines);
    foreach (lines[i]) begin
      logic [31:0] value;
      if ($sscanf(lines[i], "%h", value) != 1) fail($sformatf("%s: bad hex line '%s'", path, lines[i]));
      words.push_back(value);
    end
  endfunction

  // STEPS
  task automatic wait_cycles(int cycles);
    for (int n = 0; n < cycles && !abort_case; n++) @(posedge core_clk);
  endtask

  // A sweep of many passes reports nothing until its decision, so its passes extend the wait.
  function automatic longint stall_limit();
    for (int i = received; i < expect_word.size() && i < received + 12; i++)
      if (expect_kind[i] == REC_SWEEP_END)
        return STALL_CYCLES + longint'(expect_word[i][23:12]) * SWEEP_PASS_CYCLES;
    return STALL_CYCLES;
  endfunction

  task automatic await_words(int target);
    while (received < target && !abort_case) begin
      @(posedge core_clk);
      if (cycle - last_receive > stall_limit() && cycle - last_accept > stall_limit()) begin
        fail($sformatf("%s missing: expected %08h, nothing arrived for %0d cycles",
                       place(received), expect_word[received], stall_limit()));
        finish_run();
      end
    end
  endtask

  task automatic send_words(logic [31:0] words[$]);
    int target;
    foreach (words[i]) command_queue.push_back(words[i]);
    target = accepted + command_queue.size();
    while (accepted < target && !abort_case) begin
      @(posedge core_clk);
      if (cycle - last_accept > stall_limit() && cycle - last_receive > stall_limit()) begin
        fail($sformatf("command word %08h not taken for %0d cycles", command_queue[0], stall_limit()));
        finish_run();
      end
    end
  endtask

  task automatic send_commands(int first, int count);
    logic [31:0] words[$];
    if (first < 0 || count < 1 || first + count > case_commands.size()) begin
      fail($sformatf("cmd %0d %0d lies outside the %0d commands of %s", first, count, case_commands.size(), case_name));
      return;
    end
    for (int i = first; i < first + count; i++) words.push_back(case_commands[i]);
    if (stall_mode) hold_until = cycle + random_between(2000, 12000);
    send_words(words);
  endtask

  task automatic run_step(string line);
    string words[$];
    int needed;
    split_words(line, words);
    case (words[0])
      "burst": needed = 3;
      "cmd": needed = 2;
      "gap", "wait", "measure", "idle": needed = 1;
      default: needed = -1;
    endcase
    if (needed < 0 || words.size() != needed + 1) begin
      fail($sformatf("%s: cannot follow step '%s'", case_name, line));
      return;
    end
    case (words[0])
      "burst": send_burst(words[1].atoi(), words[2].atoi(), words[3].atoi(), LEAD_IN_CYCLES);
      "gap": #(words[1].atoreal());
      "cmd": send_commands(words[1].atoi(), words[2].atoi());
      "wait": await_words(case_base + words[1].atoi());
      "measure": measuring = words[1] == "on";
      "idle": wait_cycles(words[1].atoi());
      default: ;
    endcase
  endtask

  // RESETS
  logic [31:0] reset_status[$] = '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 8'h00}, 32'h0};

  function automatic logic [31:0] status_command();
    return {OP_STATUS, 28'(random_below(1 << 28))};
  endfunction

  // cmd_ready within eight cycles
  task automatic watch_release();
    ready_since_release = 1'b0;
    fork
      begin
        #(READY_CYCLES * period_ns);
        if (!ready_since_release && cmd_ready !== 1'b1)
          fail($sformatf("cmd_ready still low %0d core_clk cycles after the core reset", READY_CYCLES));
      end
    join_none
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    command_queue.push_back(status_command());
    expect_exact("power-on status", reset_status);

    // The design's assertions wait for the first reset, since they would
    // judge the random start. rx_fclk runs while the pins are high, so that
    // the receiver's reset synchronizer is high when the pins fall.
    $assertoff;
    repeat (WAKE_RX_CYCLES) begin
      #(RX_HALF_NS);
      rx_fclk = 1'b1;
      #(RX_HALF_NS);
      rx_fclk = 1'b0;
    end
    #(RX_HALF_NS);
    waking = 1'b0;

    // Registers start random, so outputs are judged only once the reset has had two edges.
    repeat (2) @(posedge core_clk);
    judge_reset = 1'b1;
    repeat (random_between(6, 12)) @(posedge core_clk);
    $asserton;
    #((0.1 + 0.8 * random_fraction()) * period_ns);
    if (random_below(2) == 0) begin
      rx_rst_n = 1'b1;
      #(random_below(4) * period_ns);
      core_rst_n = 1'b1;
      watch_release();
    end else begin
      core_rst_n = 1'b1;
      watch_release();
      #(random_below(4) * period_ns);
      rx_rst_n = 1'b1;
    end
    await_words(expect_word.size());
    idle_command_rate();
  endtask

  // An idle engine takes each packet at once, so a one-word packet costs two
  // cycles: one to be accepted and one with cmd_ready low while it is taken.
  task automatic idle_command_rate();
    logic [31:0] writes[$];
    longint start;
    longint cycles;
    repeat (IDLE_PACKETS) writes.push_back({OP_REG_WRITE, 4'(random_below(16)), 8'(random_between(1, 255)),
                                            16'(random_below(1 << 16))});
    wait_cycles(2);
    back_to_back = 1'b1;
    command_gap = 0;
    start = cycle;
    send_words(writes);
    cycles = cycle - start;
    back_to_back = 1'b0;
    if (cycles > 2 * IDLE_PACKETS + 2)
      fail($sformatf("%0d one-word packets took %0d cycles with the engine idle", IDLE_PACKETS, cycles));

    // writes to other addresses leave ENERGY_SHIFT alone
    expect_exact("status after ignored writes", reset_status);
    send_words('{status_command()});
    await_words(expect_word.size());
  endtask

  // Core reset at a random phase
  task automatic reset_core(int cycles, bit with_receiver);
    @(posedge core_clk);
    #((0.1 + 0.8 * random_fraction()) * period_ns);
    abort_case = 1'b1;
    rx_abort = 1'b1;
    core_rst_n = 1'b0;
    if (with_receiver) rx_rst_n = 1'b0;
    reset_asserted_at = $realtime;
    measuring = 1'b0;
    hold_until = 0;
    let_out = 0;
    flush_commands();
    forget_pending_results();

    // status offered through the reset
    command_queue.push_back(status_command());
    expect_exact("reset status", reset_status);
    #(cycles * period_ns);
    core_rst_n = 1'b1;
    if (with_receiver) rx_rst_n = 1'b1;
    watch_release();

    wait (!case_running && !burst_busy);
    abort_case = 1'b0;
    rx_abort = 1'b0;
    await_words(expect_word.size());
  endtask

  task automatic reset_receiver(int cycles);
    @(posedge core_clk);
    #(random_fraction() * period_ns);
    rx_rst_n = 1'b0;
    #(cycles * period_ns);
    rx_rst_n = 1'b1;
  endtask

  // rx_rst_n at sixteen phases
  task automatic sweep_receiver_reset_phases();
    int discards = 0;
    for (int step = 0; step < PHASE_STEPS; step++) begin
      int first = add_random_samples(96);
      int sent = rx_samples_sent;
      fork
        send_burst(first, 96, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
        begin
          wait (rx_samples_sent >= sent + 24);
          @(posedge core_clk);
          #(step * period_ns / PHASE_STEPS);
          rx_rst_n = 1'b0;
          #(RESET_CYCLES * period_ns);
          rx_rst_n = 1'b1;
        end
      join
      discards += 2;
    end
    wait_cycles(64);
    add_discards(discards);
  endtask

  // The wait lets the last sample of the window cross before the receiver is cleared.
  task automatic late_receiver_reset(int latest);
    wait_cycles(64 + random_below(latest));
    reset_receiver(RESET_CYCLES);
    late_reset_pending = 1'b0;
  endtask

  // The first DROP_COUNT still owed carries partial windows that the bench itself caused.
  function automatic void add_discards(int count);
    for (int i = received; i < expect_word.size(); i++) begin
      if (expect_kind[i] == REC_DROP_COUNT) begin
        int total = int'(expect_word[i][15:0]) + count;
        expect_word[i][15:0] = total > 16'hFFFF ? 16'hFFFF : 16'(total);
        return;
      end
    end
    fail($sformatf("%s owes no DROP_COUNT record for %0d discarded windows", case_name, count));
  endfunction

  // Result FIFO full at a sweep's records
  int backed_up_statuses = 14;
  int backed_up_let_out = 0;

  task automatic back_up_results();
    logic [31:0] words[$];
    logic [31:0] masks[$];
    logic [31:0] commands[$];
    int first = case_base;
    wait_cycles(64);
    if (received > case_base) fail($sformatf("%s gave results before its first sweep", case_name));
    for (int i = 0; i < backed_up_statuses; i++) begin
      commands.push_back(status_command());
      words.push_back({REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b0, BANK_FREE, BANK_FULL});
      words.push_back(32'd2048);
      masks.push_back(32'hFFFF_FFFF);
      masks.push_back(32'hFFFF_FFFF);
    end
    expect_words("backed-up status", words, masks, case_base);
    case_base += words.size();
    hold_until = cycle + 20000;
    send_words(commands);

    if (cycle >= hold_until)
      fail($sformatf("%s: the result FIFO did not take %0d status records while res_ready was low", case_name,
                     backed_up_statuses));

    wait_cycles(16);
    let_out = backed_up_let_out;
    while (received < first + backed_up_let_out && !abort_case) @(posedge core_clk);
    wait_cycles(16);
  endtask

  // RUNNING A CASE
  function automatic void load_case(string name, output logic [31:0] words[$], output logic [31:0] masks[$]);
    string folder = {case_root, "/", name, "/"};
    case_name = name;
    read_hex({folder, "samples.hex"}, case_samples);
    read_hex({folder, "commands.hex"}, case_commands);
    read_hex({folder, "expected.hex"}, words);
    read_hex({folder, "mask.hex"}, masks);
    read_lines({folder, "steps.txt"}, case_steps);
    if (words.size() != masks.size())
      fail($sformatf("%s has %0d expected words and %0d masks", name, words.size(), masks.size()));
  endfunction

  task automatic run_case(string name, int perturbation);
    logic [31:0] words[$];
    logic [31:0] masks[$];
    int last_burst = -1;

    case_running = 1'b1;
    load_case(name, words, masks);
    case_base = expect_word.size();
    expect_record(name, words, masks);
    ready_percent = random_between(25, 100);
    gap_limit = random_below(5);
    foreach (case_steps[i]) if (case_steps[i].substr(0, 4) == "burst") last_burst = i;
    $display("case %s: %0d steps, %0d result words, res_ready %0d%%", name, case_steps.size(), words.size(), ready_percent);

    for (int i = 0; i < case_steps.size() && !abort_case; i++) begin
      run_step(case_steps[i]);
      if (i == last_burst && !abort_case) begin
        case (perturbation)
          RX_RESET_LATE: begin
            late_reset_pending = 1'b1;
            fork
              late_receiver_reset(8000);
            join_none
          end
          RX_RESET_PHASES: sweep_receiver_reset_phases();
          RESULTS_BACKED_UP: back_up_results();
          default: ;
        endcase
      end
    end

    if (!abort_case) begin
      await_words(expect_word.size());
      wait (!late_reset_pending);
      wait_cycles(SETTLE_CYCLES);
    end
    measuring = 1'b0;
    case_running = 1'b0;
  endtask

  // Case cut by a reset
  task automatic interrupt_case(string name, int latest, int cycles, bit with_receiver);
    int point = random_between(1, latest);
    string which = with_receiver ? "core and receiver resets" : "core reset";
    fork
      run_case(name, PLAIN);
    join_none
    wait (case_running);
    for (int n = 0; n < point && case_running; n++) @(posedge core_clk);
    $display("%s for %0d cycles at cycle %0d of %s", which, cycles, point, name);
    reset_core(cycles, with_receiver);
  endtask

  // Core reset a set number of cycles after a sweep's SWEEP_START has left
  task automatic reset_in_sweep(int delay);
    fork
      run_case("reset_nocodes", PLAIN);
    join_none
    wait (case_running);

    // SWEEP_START then leaves one cycle after the first pass starts.
    ready_percent = 100;
    while (received <= case_base && case_running) @(posedge core_clk);
    for (int n = 0; n < delay && case_running; n++) @(posedge core_clk);
    $display("core reset %0d cycles after SWEEP_START of reset_nocodes", delay);
    reset_core(random_between(RESET_CYCLES, 8), 1'b0);
  endtask

  task automatic sweep_without_window();
    logic [3:0] user = 4'(random_below(16));
    logic [10:0] first = 11'(random_below(2048));
    logic [10:0] count_less = 11'(random_below(2048));
    expect_exact("no window", '{{REC_SWEEP_START, user, first, 2'b00, count_less},
                               {REC_SWEEP_END, user, 12'd0, 10'h0, 1'b1, 1'b0}});
    send_words('{{OP_SWEEP, user, first, 2'b00, count_less}, random_word(), random_word()});
    await_words(expect_word.size());
  endtask

  // OWN SCENARIOS
  function automatic int packet_words(logic [31:0] first);
    case (first[31:28])
      OP_CODE_WRITE: return 2 + int'(first[20:12]);
      OP_SWEEP: return 3;
      default: return 1;
    endcase
  endfunction

  // Search part of a case
  function automatic void case_search(logic [31:0] start_count, logic [31:0] expected[$], logic [31:0] masks[$],
                                      output logic [31:0] commands[$], output logic [31:0] words[$],
                                      output logic [31:0] word_masks[$]);
    int i = 0;
    int left = 0;
    commands.delete();
    words.delete();
    word_masks.delete();
    while (i < case_commands.size()) begin
      int length = packet_words(case_commands[i]);
      if (case_commands[i][31:28] inside {OP_LOAD, OP_SWEEP})
        for (int k = i; k < i + length && k < case_commands.size(); k++) commands.push_back(case_commands[k]);
      i += length;
    end
    for (int k = 0; k < expected.size() && expected[k][31:28] != REC_DROP_COUNT; k += left) begin
      left = record_words(expected[k][31:28]);
      for (int w = k; w < k + left && w < expected.size(); w++) begin
        words.push_back(expected[w]);
        word_masks.push_back(masks[w]);
      end
      if (expected[k][31:28] == REC_DETECTION) words[words.size() - 6] = start_count;
    end
  endfunction

  function automatic logic [31:0] capture_command(bit enable);
    return {OP_CAPTURE, 27'(random_below(1 << 27)), enable};
  endfunction

  function automatic logic [31:0] drops_command();
    return {OP_DROPS, 28'(random_below(1 << 28))};
  endfunction

  // Minimum core reset mid-sweep
  task automatic clear_running_sweep();
    logic [3:0] user = 4'(random_below(16));
    logic [10:0] first = 11'(random_below(2048));
    logic [31:0] sweep[$];
    int burst_first;

    case_name = "running sweep";
    case_samples.delete();
    burst_first = add_random_samples(random_between(200, 1500));
    expect_record("shift status", '{{REC_STATUS, 15'h0, 5'd13, 8'h00}, 32'h0}, '{32'hF000_1F00, 32'h0});
    send_words('{{OP_REG_WRITE, 4'h0, 8'h00, 11'h0, 5'd13}, status_command()});
    await_words(expect_word.size());

    sweep = '{{OP_SWEEP, user, first, 2'b00, 11'd2047}, random_word(), 32'h0000_0000};
    expect_exact("running sweep", '{{REC_SWEEP_START, user, first, 2'b00, 11'd2047}});
    send_words('{capture_command(1'b1)});
    send_words(sweep);
    fork
      send_burst(burst_first, case_samples.size() - burst_first, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
    join_none
    await_words(expect_word.size());
    wait_cycles(random_below(6000));
    reset_core(RESET_CYCLES, 1'b0);
    expect_exact("drops after reset", '{{REC_DROP_COUNT, 28'h0}, 32'h0});
    send_words('{drops_command()});
    await_words(expect_word.size());
  endtask

  // First sample after a receiver reset
  task automatic first_sample_after_receiver_reset();
    int count = random_between(10, 60);
    int first;

    case_name = "receiver release";
    case_samples.delete();
    first = add_random_samples(count + 1);
    send_words('{capture_command(1'b1)});
    wait_cycles(32);
    reset_receiver(random_between(RESET_CYCLES, 12));
    send_burst(first, count + 1, DRAIN_TAIL_CYCLES, 0);
    wait_cycles(64);
    expect_exact("receiver release", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b0, BANK_FREE, BANK_FREE},
                                      32'(count), {REC_DROP_COUNT, 28'h1}, 32'h0});
    send_words('{status_command(), drops_command()});
    await_words(expect_word.size());
  endtask

  // Capture during a load pass
  task automatic capture_during_load();
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] search[$];
    logic [31:0] records[$];
    logic [31:0] record_masks[$];
    int random_first;
    int late_first;
    int late_count = random_between(20, 50);
    int sweep_start;
    int sweep_end;
    longint offered;

    load_case("reset_nocodes", expected, masks);
    case_search(32'd2048, expected, masks, search, records, record_masks);
    case_name = "capture during load";
    random_first = add_random_samples(2048);
    late_first = add_random_samples(late_count);
    send_words('{capture_command(1'b1)});
    wait_cycles(32);
    send_burst(random_first, 2048, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
    send_burst(0, 2048, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
    wait_cycles(64);
    expect_exact("both banks full", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b0, BANK_FULL, BANK_FULL}, 32'd4096});
    send_words('{status_command()});
    await_words(expect_word.size());

    // The late burst ends well inside the 512-cycle load pass, so none of it finds a free bank.
    send_words('{{OP_LOAD, 28'(random_below(1 << 28))}});
    send_burst(late_first, late_count, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
    wait_cycles(LOAD_PASS_CYCLES + 64);
    expect_exact("capture during load", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b1, BANK_FULL, BANK_FREE},
                                         32'(4096 + late_count), {REC_DROP_COUNT, 28'h0}, 32'(late_count)});
    send_words('{status_command(), drops_command()});
    await_words(expect_word.size());

    // The decoder holds one packet behind the running sweep. The cancellation
    // still runs when SWEEP_END leaves, so no later word may be taken before it.
    sweep_start = expect_word.size();
    expect_record("capture during load", records, record_masks);
    sweep_end = expect_word.size() - 2;
    if (expect_kind[sweep_start] != REC_SWEEP_START || expect_kind[sweep_end] != REC_SWEEP_END)
      fail($sformatf("%s: no detecting sweep to queue commands behind", case_name));
    expect_exact("queued behind a sweep", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b1, BANK_FREE, BANK_FREE},
                                           32'(4096 + late_count), {REC_DROP_COUNT, 28'h0}, 32'h0});
    send_words(search);
    while (received <= sweep_start && !abort_case) @(posedge core_clk);
    back_to_back = 1'b1;
    command_gap = 0;
    offered = cycle;
    send_words('{status_command()});
    if (cycle - offered > HELD_PACKET_CYCLES)
      fail($sformatf("%s: a packet behind a running sweep waited %0d cycles", case_name, cycle - offered));
    send_words('{drops_command()});
    back_to_back = 1'b0;
    if (received <= sweep_end)
      fail($sformatf("%s: a second packet was taken while the sweep was running", case_name));
    await_words(expect_word.size());
  endtask

  // MALFORMED FRAMES
  // Cycles that frame no sample
  task automatic rx_fragment(int kind);
    case (kind)
      0: rx_cycle(4'(random_below(16)), 1'b1, 4'(random_below(16)), 1'b0);
      1: begin
        rx_cycle(4'(random_below(16)), 1'b1, 4'(random_below(16)), 1'b1);
        rx_idle(1);
      end
      2: begin
        rx_cycle(4'(random_below(16)), 1'b1, 4'(random_below(16)), 1'b0);
        rx_cycle(4'(random_below(16)), 1'b0, 4'(random_below(16)), 1'b1);
      end
      default: rx_cycle(4'(random_below(16)), 1'b0, 4'(random_below(16)), 1'b1);
    endcase
  endtask

  // Window among malformed frames
  task automatic framing_errors();
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] search[$];
    logic [31:0] records[$];
    logic [31:0] record_masks[$];
    int fragments = 0;

    load_case("reset_nocodes", expected, masks);
    case_search(32'd0, expected, masks, search, records, record_masks);
    case_name = "malformed frames";
    send_words('{capture_command(1'b1)});
    wait_cycles(32);

    burst_busy = 1'b1;
    rx_start();
    rx_idle(LEAD_IN_CYCLES);
    for (int n = 0; n < 2048; n++) begin
      if (random_below(6) == 0) begin
        rx_fragment(random_below(4));
        fragments++;
      end
      rx_sample(case_samples[n][15:0]);
    end
    rx_idle(DRAIN_TAIL_CYCLES);
    rx_stop();
    burst_busy = 1'b0;
    $display("malformed frames: %0d fragments among 2048 samples", fragments);

    wait_cycles(64);
    expect_exact("malformed frames", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b0, BANK_FREE, BANK_FULL}, 32'd2048});
    send_words('{status_command()});
    await_words(expect_word.size());
    expect_record("malformed frames", records, record_masks);
    expect_exact("malformed frames", '{{REC_DROP_COUNT, 28'h0}, 32'h0});
    send_words({search, drops_command()});
    await_words(expect_word.size());
  endtask

  // CAPTURE SWITCHED WHILE RX_FCLK RUNS
  // Allowed difference between the samples counted and those sent after the
  // CAPTURE word was taken. The enable passes the command path and two rx_fclk
  // edges, and a sample already sent may still await its write edge.
  localparam int SWITCH_EARLY = 1;
  localparam int SWITCH_LATE = 3;

  // Sample count from a STATUS record, checked against the samples sent while capture was on
  function automatic logic [31:0] counted_samples(int index, int low, int high);
    logic [31:0] count = received_words[index];
    $display("%s: sample count %0d, %0d to %0d allowed", case_name, count, low, high);
    if (int'(count) < low || int'(count) > high)
      fail($sformatf("%s: sample count %0d, expected %0d to %0d", case_name, count, low, high));
    return count;
  endfunction

  task automatic switch_capture_at(int sent_base, int samples, bit enable, output int switched);
    wait (rx_samples_sent >= sent_base + samples);
    send_words('{capture_command(enable)});
    switched = rx_samples_sent - sent_base;
  endtask

  // Capture switched on and off inside running bursts
  task automatic capture_switched_in_bursts();
    localparam int IGNORED = 300;
    localparam int TAIL = 600;
    localparam int OPENING = 1200;
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] search[$];
    logic [31:0] records[$];
    logic [31:0] record_masks[$];
    int ignored_first;
    int opening_first;
    int sent_base;
    int switched;
    int status_index;
    logic [31:0] count;

    // The tail follows the window's samples, so that one burst sends both.
    load_case("reset_nocodes", expected, masks);
    case_name = "capture switched in bursts";
    void'(add_random_samples(TAIL));
    ignored_first = add_random_samples(IGNORED);
    opening_first = add_random_samples(OPENING);

    // Frames while capture is off, the last one a first half only. The
    // receiver must not complete that half once capture is on.
    burst_busy = 1'b1;
    rx_start();
    rx_idle(LEAD_IN_CYCLES);
    for (int n = 0; n < IGNORED; n++) rx_sample(case_samples[ignored_first + n][15:0]);
    rx_fragment(0);
    rx_idle(DRAIN_TAIL_CYCLES);
    rx_stop();
    burst_busy = 1'b0;
    send_words('{capture_command(1'b1)});

    // a whole window, switched off in the tail that follows it
    sent_base = rx_samples_sent;
    fork
      send_burst(0, 2048 + TAIL, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
      switch_capture_at(sent_base, 2048 + random_between(200, 400), 1'b0, switched);
    join
    wait_cycles(64);
    status_index = expect_word.size();
    expect_record("capture switched off", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b000, 1'b0, BANK_FREE, BANK_FULL},
                                           32'h0, {REC_DROP_COUNT, 28'h1}, 32'h0},
                  '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    send_words('{status_command(), drops_command()});
    await_words(expect_word.size());
    count = counted_samples(status_index + 1, switched - SWITCH_EARLY, switched + SWITCH_LATE);

    // switched on part way, into bank B, which the burst end frees again
    sent_base = rx_samples_sent;
    fork
      send_burst(opening_first, OPENING, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
      switch_capture_at(sent_base, random_between(300, 500), 1'b1, switched);
    join
    wait_cycles(64);
    status_index = expect_word.size();
    expect_record("capture switched on", '{{REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 3'b001, 1'b0, BANK_FREE, BANK_FULL},
                                          32'h0, {REC_DROP_COUNT, 28'h1}, 32'h0},
                  '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    send_words('{status_command(), drops_command()});
    await_words(expect_word.size());
    void'(counted_samples(status_index + 1, int'(count) + OPENING - switched - SWITCH_LATE,
                          int'(count) + OPENING - switched + SWITCH_EARLY));

    case_search(32'd0, expected, masks, search, records, record_masks);
    expect_record("capture switched in bursts", records, record_masks);
    expect_exact("capture switched in bursts", '{{REC_DROP_COUNT, 28'h0}, 32'h0});
    send_words({search, drops_command()});
    await_words(expect_word.size());
  endtask

  // CASE HELPERS
  function automatic logic [31:0] status_first_word(bit capture, bit loaded, logic [1:0] bank_b, logic [1:0] bank_a);
    return {REC_STATUS, 15'h0, ENERGY_SHIFT_RESET, 2'b00, capture, loaded, bank_b, bank_a};
  endfunction

  task automatic send_case_codes();
    logic [31:0] words[$];
    int i = 0;
    while (i < case_commands.size()) begin
      int length = packet_words(case_commands[i]);
      if (case_commands[i][31:28] == OP_CODE_WRITE)
        for (int k = i; k < i + length && k < case_commands.size(); k++) words.push_back(case_commands[k]);
      i += length;
    end
    if (words.size() == 0) fail($sformatf("%s writes no code", case_name));
    else send_words(words);
  endtask

  // A case's single detecting sweep cut down to the peak phase and a few
  // phases either side, with threshold 0. The peak stays where the case found
  // it, since the phases kept lie inside the case's commanded range.
  function automatic void narrow_search(int below, int above, inout logic [31:0] search[$],
                                        inout logic [31:0] records[$], inout logic [31:0] record_masks[$]);
    logic [3:0] user;
    logic [10:0] peak;
    logic [10:0] first;
    logic [10:0] range_first;
    int range_count;
    int count = below + above + 1;

    if (search.size() != 4 || search[0][31:28] != OP_LOAD || search[1][31:28] != OP_SWEEP || records.size() != 10 ||
        records[0][31:28] != REC_SWEEP_START || records[1][31:28] != REC_DETECTION ||
        records[8][31:28] != REC_SWEEP_END || records[9][31:28] != REC_CANCEL_END) begin
      fail($sformatf("%s has no single detecting sweep to narrow", case_name));
      return;
    end
    user = search[1][27:24];
    range_first = search[1][23:13];
    range_count = int'(search[1][10:0]) + 1;
    peak = records[1][10:0];
    first = peak - 11'(below);
    if (int'(11'(first - range_first)) + count > range_count)
      fail($sformatf("%s: phases %0d to %0d leave the case's range", case_name, first, first + 11'(count - 1)));

    search[1] = {OP_SWEEP, user, first, 2'b00, 11'(count - 1)};
    search[3] = {16'(random_below(1 << 16)), 16'h0};
    records[0] = {REC_SWEEP_START, user, first, 2'b00, 11'(count - 1)};
    record_masks[0] = 32'hFFFF_FFFF;

    // passes depend on LANES
    record_masks[8] = 32'hFF00_0FFF;
  endfunction

  // Wait with a bound of its own, for an engine that may hang
  task automatic await_within(int target, int limit, output bit arrived);
    longint start = cycle;
    while (received < target && cycle - start < limit) @(posedge core_clk);
    arrived = received >= target;
    if (!arrived)
      fail($sformatf("%s: %s missing %0d cycles after the commands were queued, %0d of them still waiting",
                     case_name, place(received), limit, command_queue.size()));
  endtask

  // FRAME GAPS WITH RX_FCLK RUNNING
  localparam int GAP_GROUP = 30;
  localparam int GAP_SHORTEST = 5;
  localparam int GAP_LONGEST = 11;
  localparam real GAP_STOP_NS = 420.0;

  // Two groups of samples parted by idle cycles, in one burst
  task automatic frame_gaps();
    int gaps[$];
    logic [31:0] previous = 32'h0;

    case_name = "frame gaps";
    case_samples.delete();
    for (int gap = GAP_SHORTEST; gap <= GAP_LONGEST; gap++) gaps.insert(random_below(gaps.size() + 1), gap);
    send_words('{capture_command(1'b1)});
    wait_cycles(32);

    foreach (gaps[round]) begin
      int first = add_random_samples(2 * GAP_GROUP);
      int status_index;
      int partial;
      logic [31:0] count;

      // The shortest gap leaves about 17 core_clk cycles between samples at the
      // core side, so the burst end may or may not fall inside it.
      int fewest_partial = gaps[round] > GAP_SHORTEST ? 2 : 1;

      burst_busy = 1'b1;
      rx_start();
      rx_idle(LEAD_IN_CYCLES);
      for (int n = 0; n < GAP_GROUP; n++) rx_sample(case_samples[first + n][15:0]);
      rx_idle(gaps[round]);
      for (int n = GAP_GROUP; n < 2 * GAP_GROUP; n++) rx_sample(case_samples[first + n][15:0]);
      rx_idle(DRAIN_TAIL_CYCLES);
      rx_stop();
      burst_busy = 1'b0;
      #(GAP_STOP_NS);

      status_index = expect_word.size();
      expect_record(case_name, '{status_first_word(1'b1, 1'b0, BANK_FREE, BANK_FREE), 32'h0, {REC_DROP_COUNT, 28'h0}, 32'h0},
                    '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_0000, 32'hFFFF_FFFF});
      send_words('{status_command(), drops_command()});
      await_words(expect_word.size());
      count = received_words[status_index + 1];
      partial = int'(received_words[status_index + 2][15:0]);
      $display("%s: %0d-cycle gap, %0d samples counted, %0d partial windows", case_name, gaps[round], count - previous,
               partial);
      if (count - previous != 32'(2 * GAP_GROUP))
        fail($sformatf("%s: %0d-cycle gap, sample count rose by %0d, expected %0d", case_name, gaps[round],
                       count - previous, 2 * GAP_GROUP));
      if (partial < fewest_partial || partial > 2)
        fail($sformatf("%s: %0d-cycle gap, %0d partial windows discarded, expected %0d to 2", case_name, gaps[round],
                       partial, fewest_partial));
      previous = count;
    end
  endtask

  // RX_RST_N INSIDE A RUNNING BURST
  localparam real RELEASE_SPREAD_NS = 6.0;

  task automatic receiver_reset_in_burst();
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] search[$];
    logic [31:0] records[$];
    logic [31:0] record_masks[$];
    int prior = random_between(40, 240);
    int falls = 2 * random_between(2, 3);
    int skipped = falls / 2 + 1;
    int prefix_first;
    int sent_base;
    int status_index;
    logic [31:0] count;
    real release_ns;
    real length_ns;

    load_case("reset_base", expected, masks);
    send_case_codes();
    case_name = "receiver reset in a burst";
    prefix_first = add_random_samples(prior + skipped);
    send_words('{capture_command(1'b1)});
    wait_cycles(32);

    // The release lies within a few ns of falling edge number `falls` after
    // sample `prior` ends, so at least 4 ns from a rising edge. The third
    // rising edge after it then frames sample `prior + skipped`, which is the
    // first of the window.
    release_ns = 2.0 * RX_HALF_NS * falls + (2.0 * random_fraction() - 1.0) * RELEASE_SPREAD_NS;
    length_ns = (RESET_CYCLES + 2.0 * random_fraction()) * period_ns;
    sent_base = rx_samples_sent;
    fork
      begin
        burst_busy = 1'b1;
        rx_start();
        rx_idle(LEAD_IN_CYCLES);
        for (int n = 0; n < prior + skipped; n++) rx_sample(case_samples[prefix_first + n][15:0]);
        for (int n = 0; n < 2048; n++) rx_sample(case_samples[n][15:0]);
        rx_idle(DRAIN_TAIL_CYCLES);
        rx_stop();
        burst_busy = 1'b0;
      end
      begin
        wait (rx_samples_sent >= sent_base + prior);
        #(release_ns - length_ns);
        rx_rst_n = 1'b0;
        #(length_ns);
        rx_rst_n = 1'b1;
      end
    join
    $display("%s: rx_rst_n low for %0.3f ns, released %0.3f ns after sample %0d ended, window after %0d samples",
             case_name, length_ns, release_ns, prior, prior + skipped);
    wait_cycles(64);

    status_index = expect_word.size();
    expect_record(case_name, '{status_first_word(1'b1, 1'b0, BANK_FREE, BANK_FULL), 32'h0, {REC_DROP_COUNT, 28'h1}, 32'h0},
                  '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    send_words('{status_command(), drops_command()});
    await_words(expect_word.size());
    count = received_words[status_index + 1];
    if (received_words[status_index][1:0] != BANK_FULL) begin
      fail($sformatf("%s: no full window to search, sample count %0d", case_name, count));
      return;
    end

    // The last sample before the reset, and those framed while it is asserted,
    // may be lost to it or taken just before the core side is cleared.
    if (int'(count) < 2048 + prior - 1 || int'(count) > 2048 + prior + 2)
      fail($sformatf("%s: sample count %0d, expected %0d to %0d", case_name, count, 2048 + prior - 1,
                     2048 + prior + 2));

    case_search(count - 32'd2048, expected, masks, search, records, record_masks);
    narrow_search(0, 0, search, records, record_masks);
    expect_record(case_name, records, record_masks);
    expect_exact(case_name, '{{REC_DROP_COUNT, 28'h0}, 32'h0});
    send_words({search, drops_command()});
    await_words(expect_word.size());
  endtask

  // SAMPLE HELD BY A CUT DRAIN TAIL
  localparam real HELD_STOP_NS = 600.0;

  // A burst of `held` samples stopped on the falling edge of the last nibble,
  // so no rising edge writes its last sample, then a whole window
  task automatic held_sample(int held);
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] search[$];
    logic [31:0] records[$];
    logic [31:0] record_masks[$];
    int first;
    int status_index;
    real stop_ns;

    load_case("reset_base", expected, masks);
    case_name = $sformatf("held sample, burst of %0d", held);
    first = add_random_samples(held);
    send_words('{capture_command(1'b1)});
    wait_cycles(32);

    burst_busy = 1'b1;
    rx_start();
    rx_idle(LEAD_IN_CYCLES);
    for (int n = 0; n < held; n++) rx_sample(case_samples[first + n][15:0]);
    rx_stop();
    burst_busy = 1'b0;

    // rx_start adds up to one rx_fclk cycle of phase
    stop_ns = RX_GAP_NS + random_fraction() * (HELD_STOP_NS - RX_GAP_NS - 2.0 * RX_HALF_NS);
    #(stop_ns - RX_VALID_NS);
    send_burst(0, 2048, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
    wait_cycles(64);

    status_index = expect_word.size();
    expect_exact(case_name, '{status_first_word(1'b1, 1'b0, BANK_FREE, BANK_FULL), 32'(2048 + held - 1)});
    send_words('{status_command()});
    await_words(expect_word.size());
    if (received_words[status_index][1:0] != BANK_FULL) begin
      fail($sformatf("%s: no full window to search", case_name));
      return;
    end

    case_search(32'(held - 1), expected, masks, search, records, record_masks);
    narrow_search(random_between(1, 3), random_between(1, 3), search, records, record_masks);
    expect_record(case_name, records, record_masks);
    expect_exact(case_name, '{{REC_DROP_COUNT, 28'(held - 1)}, 32'h0});
    send_words({search, drops_command()});
    await_words(expect_word.size());
  endtask

  // LOAD WITH CAPTURE DISABLED
  localparam int LOAD_IDLE_CYCLES = 400;

  // Packets offered back to back; a LOAD that waits for a window would hold up the rest.
  task automatic queue_back_to_back(logic [31:0] words[$], int target, output bit arrived);
    back_to_back = 1'b1;
    command_gap = 0;
    foreach (words[i]) command_queue.push_back(words[i]);
    await_within(target, LOAD_IDLE_CYCLES, arrived);
    back_to_back = 1'b0;
  endtask

  task automatic load_without_capture();
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    logic [31:0] search[$];
    logic [31:0] records[$];
    logic [31:0] record_masks[$];
    logic [31:0] load = {OP_LOAD, 28'(random_below(1 << 28))};
    bit arrived;

    // no bank full
    case_name = "load with capture off";
    expect_exact(case_name, '{status_first_word(1'b1, 1'b0, BANK_FREE, BANK_FREE), 32'h0});
    queue_back_to_back('{capture_command(1'b0), load, capture_command(1'b1), status_command()}, expect_word.size(),
                       arrived);
    if (arrived) sweep_without_window();

    // a full bank is still loaded
    reset_core(RESET_CYCLES, 1'b0);
    load_case("reset_base", expected, masks);
    send_case_codes();
    case_name = "load with capture off, bank full";
    send_words('{capture_command(1'b1)});
    wait_cycles(32);
    send_burst(0, 2048, DRAIN_TAIL_CYCLES, LEAD_IN_CYCLES);
    wait_cycles(64);
    expect_exact(case_name, '{status_first_word(1'b0, 1'b0, BANK_FREE, BANK_FULL), 32'd2048,
                              status_first_word(1'b0, 1'b1, BANK_FREE, BANK_FREE), 32'd2048});
    send_words('{capture_command(1'b0), status_command(), load, status_command()});
    await_words(expect_word.size());

    // the residual bank keeps its window
    case_name = "load with capture off, window kept";
    expect_exact(case_name, '{status_first_word(1'b0, 1'b1, BANK_FREE, BANK_FREE), 32'd2048});
    queue_back_to_back('{load, status_command()}, expect_word.size(), arrived);
    if (!arrived) return;
    case_search(32'd0, expected, masks, search, records, record_masks);
    void'(search.pop_front());
    expect_record(case_name, records, record_masks);
    expect_exact(case_name, '{{REC_DROP_COUNT, 28'h0}, 32'h0});
    send_words({search, drops_command()});
    await_words(expect_word.size());
  endtask

  // TESTS
  task automatic run_cases(string names[$]);
    power_on();
    foreach (names[i]) begin
      if (i > 0) reset_core(random_between(RESET_CYCLES, 12), 1'(random_below(2)));
      run_case(names[i], PLAIN);
    end
  endtask

  task automatic test_workload();
    run_cases('{"workload"});
    if (!search_measured || !cancel_measured)
      fail("the workload measured no sweep of eight passes or no cancellation");
  endtask

  task automatic test_bursts();
    run_cases('{"bursts"});
    reset_core(RESET_CYCLES, 1'b1);
    framing_errors();
    reset_core(RESET_CYCLES, 1'b1);
    capture_switched_in_bursts();
    reset_core(RESET_CYCLES, 1'b1);
    frame_gaps();
    reset_core(RESET_CYCLES, 1'b1);
    held_samples();
  endtask

  task automatic test_collisions();
    power_on();
    stall_mode = 1'b1;
    run_case("drops", PLAIN);
    stall_mode = 1'b0;
    foreach (BACKED_UP[i]) begin
      reset_core(RESET_CYCLES, 1'b0);
      backed_up_statuses = BACKED_UP[i][0];
      backed_up_let_out = BACKED_UP[i][1];
      run_case("reset_nocodes", RESULTS_BACKED_UP);
    end
    reset_core(RESET_CYCLES, 1'b1);
    capture_during_load();
    reset_core(RESET_CYCLES, 1'b1);
    load_without_capture();
  endtask

  task automatic test_resets();
    longint start;
    int span;

    power_on();
    run_case("reset_base", RX_RESET_LATE);

    // codes kept through a core reset
    reset_core(6, 1'b0);
    start = cycle;
    run_case("reset_nocodes", PLAIN);
    span = int'(cycle - start) - SETTLE_CYCLES;

    reset_core(6, 1'b0);
    interrupt_case("reset_nocodes", span, random_between(RESET_CYCLES, 16), 1'b0);
    expect_exact("no window", '{{REC_DROP_COUNT, 28'h0}, 32'h0,
                               {REC_SWEEP_START, 4'h3, 11'd100, 2'b00, 11'd9},
                               {REC_SWEEP_END, 4'h3, 12'd0, 10'h0, 1'b1, 1'b0}});
    send_words('{drops_command(), {OP_SWEEP, 4'h3, 11'd100, 2'b00, 11'd9}, random_word(), random_word()});
    await_words(expect_word.size());
    run_case("reset_nocodes", PLAIN);

    clear_running_sweep();
    first_sample_after_receiver_reset();

    reset_core(6, 1'b0);
    interrupt_case("reset_nocodes", span, RESET_CYCLES, 1'b1);
    run_case("reset_nocodes", PLAIN);

    // resets in the code lead, the sample stream, the energy, the peak report and the cancellation
    foreach (SWEEP_RESET_POINTS[i]) begin
      reset_core(RESET_CYCLES, 1'b0);
      reset_in_sweep(random_between(SWEEP_RESET_POINTS[i][0], SWEEP_RESET_POINTS[i][1]));
      sweep_without_window();
      run_case(SWEEP_RESET_POINTS[i][2] ? "reset_recode" : "reset_nocodes", PLAIN);
    end

    reset_core(RESET_CYCLES, 1'b1);
    receiver_reset_in_burst();
  endtask

  // The codes outlast the core reset between the two parts.
  task automatic held_samples();
    logic [31:0] expected[$];
    logic [31:0] masks[$];
    load_case("reset_base", expected, masks);
    send_case_codes();
    held_sample(1);
    reset_core(RESET_CYCLES, 1'b0);
    held_sample(2);
  endtask

  // Two rounds, each with its own rx_fclk phase and samples
  task automatic test_receiver_phases();
    power_on();
    run_case("reset_base", RX_RESET_PHASES);
    reset_core(random_between(RESET_CYCLES, 12), 1'(random_below(2)));
    run_case("reset_base", RX_RESET_PHASES);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    foreach (test_name[i]) random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    void'(random_below(1));
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "edges": run_cases('{"edges"});
      "lanes": run_cases('{"lanes"});
      "bank_order": run_cases('{"bank_order"});
      "bursts": test_bursts();
      "collisions": test_collisions();
      "resets": test_resets();
      "rxphase": test_receiver_phases();
      "frame_gaps": begin
        power_on();
        frame_gaps();
      end
      "reset_in_burst": begin
        power_on();
        receiver_reset_in_burst();
      end
      "held_sample": begin
        power_on();
        held_samples();
      end
      "load_idle": begin
        power_on();
        load_without_capture();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
