`timescale 1ns/1ps

module rx_unit_tb;

  localparam real RX_HALF = 10.0;
  localparam real CORE_HALF = 4.1665;
  localparam real SCAN_HALF = 20.0;
  localparam real VALID = 1.6;          // data valid this long either side of an edge
  localparam int EXPECT_DEPTH = 16384;
  localparam int STREAM_DEPTH = 4096;

  // Fate of a sent sample
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int DROPPED = 2;

  // PINS
  logic       core_clk = 1'b0;
  logic       rx_fclk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       rx_rst_n = 1'b1;
  logic [3:0] rx_data;
  logic       rx_frame;

  // CLOCK AND RESET OUTPUTS
  logic core_clk_root;
  logic rx_clk_root;
  logic core_rst_n_sync;
  logic corr_rst_n;
  logic fifo_rd_rst_n;
  logic rx_core_rst_n;
  logic rx_rst_n_sync;
  logic rx_flush_rst_n;

  // RECEIVER AND FIFO
  logic        wr_en;
  logic [15:0] wr_data;
  logic        wr_full;
  logic        overflow_toggle;
  logic        rd_valid;
  logic [15:0] rd_data;
  logic        rd_en = 1'b0;

  // CORE SIDE MODEL
  logic capture_request = 1'b0;
  logic flush_request = 1'b0;
  logic read_request = 1'b1;
  logic stall_reads = 1'b0;
  logic capture_en;
  logic rx_flush;
  logic clock_toggle;
  logic overflow_seen;
  logic overflow_last;
  int   overflow_count = 0;

  // EXPECTED SAMPLES
  logic [15:0] expected_value [EXPECT_DEPTH];
  bit          expected_required [EXPECT_DEPTH];
  int          expected_count = 0;
  int          expected_next = 0;
  int          received_count = 0;
  int          phase_received = 0;
  int          sample_serial = 0;
  bit          checking = 1'b0;
  bit          random_outside;
  bit          skip_flush;
  int          errors = 0;

  // EDGE STREAMS
  logic [3:0] stream_nibble [STREAM_DEPTH];
  logic       stream_frame [STREAM_DEPTH];
  int         stream_length = 0;

  acq_clock_reset u_clock_reset (
    .core_clk_pin    (core_clk),
    .rx_fclk_pin     (rx_fclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n_pin  (core_rst_n),
    .rx_rst_n_pin    (rx_rst_n),
    .rx_flush        (rx_flush),
    .core_clk_root   (core_clk_root),
    .rx_clk_root     (rx_clk_root),
    .core_rst_n_sync (core_rst_n_sync),
    .corr_rst_n      (corr_rst_n),
    .fifo_rd_rst_n   (fifo_rd_rst_n),
    .rx_core_rst_n   (rx_core_rst_n),
    .rx_rst_n_sync   (rx_rst_n_sync),
    .rx_flush_rst_n  (rx_flush_rst_n)
  );

  acq_rx_capture u_capture (
    .rx_clk          (rx_clk_root),
    .rst_n           (rx_rst_n_sync),
    .flush_rst_n     (rx_flush_rst_n),
    .scan_en         (scan_en),
    .rx_data         (rx_data),
    .rx_frame        (rx_frame),
    .capture_en      (capture_en),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .wr_full         (wr_full),
    .overflow_toggle (overflow_toggle),
    .clock_toggle    (clock_toggle)
  );

  acq_rx_fifo u_fifo (
    .wr_clk   (rx_clk_root),
    .wr_rst_n (rx_rst_n_sync),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (core_clk_root),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_en    (rd_en)
  );

  acq_sync #(.WIDTH(1), .STAGES(3)) u_overflow_sync (
    .clk   (core_clk_root),
    .rst_n (fifo_rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_seen)
  );

  // CLOCKS
  // The core clock starts at an odd offset and its period rounds to
  // 8.334 ns, so its phase against rx_fclk drifts over every burst.
  initial begin
    #1.3;
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // CORE REGISTERS
  always_ff @(posedge core_clk_root or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      capture_en <= 1'b0;
      rx_flush <= 1'b0;
    end else begin
      capture_en <= capture_request;
      rx_flush <= flush_request;
    end
  end

  always @(posedge core_clk_root) begin
    rd_en <= read_request && (!stall_reads || ($urandom % 4) != 0);
  end

  always @(posedge core_clk_root or negedge fifo_rd_rst_n) begin
    if (!fifo_rd_rst_n) begin
      overflow_last <= 1'b0;
    end else begin
      overflow_last <= overflow_seen;
      if (overflow_seen != overflow_last) begin
        overflow_count <= overflow_count + 1;
      end
    end
  end

  // READ CHECK
  always @(posedge core_clk_root) begin
    if (checking && !scan_mode && fifo_rd_rst_n === 1'b1) begin
      if (rd_valid === 1'b1 && rd_en === 1'b1) begin
        check_sample(rd_data);
      end else if (rd_valid !== 1'b0 && rd_valid !== 1'b1) begin
        fail($sformatf("rd_valid is %b", rd_valid));
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic expect_level(input logic actual, input logic wanted, input string name);
    if (actual !== wanted) begin
      fail($sformatf("%s is %b, expected %b", name, actual, wanted));
    end
  endtask

  // In-order sample match
  task automatic check_sample(input logic [15:0] value);
    int position;
    position = expected_next;
    while (position < expected_count && expected_value[position] !== value) begin
      position++;
    end
    if (position == expected_count) begin
      fail($sformatf("unexpected sample %h", value));
    end else begin
      for (int p = expected_next; p < position; p++) begin
        if (expected_required[p]) begin
          fail($sformatf("sample %h missing, %h arrived in its place", expected_value[p], value));
        end
      end
      expected_next = position + 1;
      received_count++;
      phase_received++;
    end
  endtask

  task automatic expect_sample(input logic [15:0] value, input int fate);
    if (fate != DROPPED) begin
      expected_value[expected_count] = value;
      expected_required[expected_count] = fate == REQUIRED;
      expected_count++;
    end
  endtask

  // Drain and report missing samples
  task automatic finish_phase(input string name);
    #800;
    for (int p = expected_next; p < expected_count; p++) begin
      if (expected_required[p]) begin
        fail($sformatf("%s: sample %h never arrived", name, expected_value[p]));
      end
    end
    expected_next = expected_count;
    $display("%t phase %s: %0d samples received, %0d errors so far", $realtime, name, phase_received, errors);
    phase_received = 0;
  endtask

  // FRONT END
  function automatic logic [15:0] next_value();
    sample_serial++;
    return 16'(sample_serial * 16'h9e37) ^ 16'h5a3c;
  endfunction

  task automatic drive_invalid();
    if (random_outside) begin
      rx_data = 4'($urandom);
      rx_frame = 1'($urandom);
    end else begin
      rx_data = 4'bx;
      rx_frame = 1'bx;
    end
  endtask

  // One edge with its valid window
  task automatic drive_edge(input logic [3:0] nibble, input logic frame);
    rx_data = nibble;
    rx_frame = frame;
    #(VALID);
    rx_fclk = ~rx_fclk;
    #(VALID);
    drive_invalid();
    #(RX_HALF - 2.0 * VALID);
  endtask

  task automatic send_idle(input int edges);
    for (int i = 0; i < edges; i++) begin
      drive_edge(4'($urandom), 1'b0);
    end
  endtask

  task automatic align_rising();
    if (rx_fclk) begin
      send_idle(1);
    end
  endtask

  task automatic send_sample(input logic [15:0] value, input int fate);
    expect_sample(value, fate);
    drive_edge(value[15:12], 1'b1);
    drive_edge(value[11:8], 1'b0);
    drive_edge(value[7:4], 1'b0);
    drive_edge(value[3:0], 1'b0);
  endtask

  task automatic send_samples(input int count, input int fate);
    align_rising();
    for (int i = 0; i < count; i++) begin
      send_sample(next_value(), fate);
    end
  endtask

  // Stop of 400 ns or more at random phase
  task automatic stop_clock();
    drive_invalid();
    #(400.0 + real'($urandom % 100000) / 1000.0);
  endtask

  task automatic send_drain_tail();
    send_idle(4);
  endtask

  // EDGE STREAM REFERENCE
  task automatic push_edge(input logic [3:0] nibble, input logic frame);
    stream_nibble[stream_length] = nibble;
    stream_frame[stream_length] = frame;
    stream_length++;
  endtask

  task automatic push_pattern(input logic [3:0] frames);
    for (int i = 3; i >= 0; i--) begin
      push_edge(4'($urandom), frames[i]);
    end
  endtask

  // A sample is framed high on a rising edge, low on the next three, and
  // written on the rising edge after them.
  task automatic send_stream();
    align_rising();
    for (int k = 0; k + 4 < stream_length; k += 2) begin
      if (stream_frame[k] && !stream_frame[k+1] && !stream_frame[k+2] && !stream_frame[k+3]) begin
        expect_sample({stream_nibble[k], stream_nibble[k+1], stream_nibble[k+2], stream_nibble[k+3]}, REQUIRED);
      end
    end
    for (int k = 0; k < stream_length; k++) begin
      drive_edge(stream_nibble[k], stream_frame[k]);
    end
    stream_length = 0;
  endtask

  task automatic build_random_stream(input int items);
    for (int i = 0; i < items; i++) begin
      if ($urandom % 5 < 3) begin
        push_pattern(4'b1000);
      end else begin
        push_edge(4'($urandom), ($urandom % 3) == 0);
        push_edge(4'($urandom), ($urandom % 5) == 0);
      end
    end
    for (int i = 0; i < 4; i++) begin
      push_edge(4'($urandom), 1'b0);
    end
  endtask

  // RESET PULSES
  task automatic pulse_rx_reset(input real delay, input real width);
    #(delay);
    rx_rst_n = 1'b0;
    #(width);
    rx_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real delay, input real width);
    #(delay);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_flush(input int cycles);
    @(negedge core_clk_root);
    flush_request = 1'b1;
    repeat (cycles) @(negedge core_clk_root);
    flush_request = 1'b0;
  endtask

  // Assembly clock ticks
  int assembly_ticks = 0;
  always @(posedge u_capture.assembly_clk) assembly_ticks++;

  // RESET TIMING
  task automatic check_core_reset_timing();
    @(posedge core_clk_root);
    #2;
    core_rst_n = 1'b0;
    #0.5;
    expect_level(rx_rst_n_sync, 1'b0, "rx_rst_n_sync at core reset");
    expect_level(rx_flush_rst_n, 1'b0, "rx_flush_rst_n at core reset");
    expect_level(core_rst_n_sync, 1'b1, "core_rst_n_sync before an edge");
    @(posedge core_clk_root);
    #0.5;
    expect_level(core_rst_n_sync, 1'b1, "core_rst_n_sync after one edge");
    @(posedge core_clk_root);
    #0.5;
    expect_level(core_rst_n_sync, 1'b0, "core_rst_n_sync after two edges");
    expect_level(fifo_rd_rst_n, 1'b0, "fifo_rd_rst_n after two edges");
    expect_level(corr_rst_n, 1'b1, "corr_rst_n after two edges");
    expect_level(rx_core_rst_n, 1'b1, "rx_core_rst_n under core reset");
    @(posedge core_clk_root);
    #0.5;
    expect_level(corr_rst_n, 1'b0, "corr_rst_n after three edges");
    repeat (3) @(posedge core_clk_root);
    #2;
    core_rst_n = 1'b1;
    @(posedge core_clk_root);
    #0.5;
    expect_level(core_rst_n_sync, 1'b0, "core_rst_n_sync one edge after release");
    @(posedge core_clk_root);
    #0.5;
    expect_level(core_rst_n_sync, 1'b1, "core_rst_n_sync two edges after release");
    expect_level(fifo_rd_rst_n, 1'b1, "fifo_rd_rst_n two edges after release");
    expect_level(corr_rst_n, 1'b0, "corr_rst_n two edges after release");
    @(posedge core_clk_root);
    #0.5;
    expect_level(corr_rst_n, 1'b1, "corr_rst_n three edges after release");

    // Receiver release with rx_fclk stopped
    expect_level(rx_rst_n_sync, 1'b0, "rx_rst_n_sync with rx_fclk stopped");
    send_idle(1);
    expect_level(rx_rst_n_sync, 1'b0, "rx_rst_n_sync after one rising edge");
    send_idle(2);
    expect_level(rx_rst_n_sync, 1'b1, "rx_rst_n_sync after two rising edges");
    expect_level(rx_flush_rst_n, 1'b1, "rx_flush_rst_n after two rising edges");
    stop_clock();
  endtask

  task automatic check_rx_reset_timing();
    align_rising();
    @(posedge core_clk_root);
    #2;
    rx_rst_n = 1'b0;
    #0.5;
    expect_level(rx_rst_n_sync, 1'b0, "rx_rst_n_sync at rx reset");
    expect_level(rx_core_rst_n, 1'b1, "rx_core_rst_n before an edge");
    @(posedge core_clk_root);
    #0.5;
    expect_level(rx_core_rst_n, 1'b1, "rx_core_rst_n after one edge");
    @(posedge core_clk_root);
    #0.5;
    expect_level(rx_core_rst_n, 1'b0, "rx_core_rst_n after two edges");
    expect_level(fifo_rd_rst_n, 1'b0, "fifo_rd_rst_n after two edges of rx reset");
    expect_level(core_rst_n_sync, 1'b1, "core_rst_n_sync under rx reset");
    expect_level(corr_rst_n, 1'b1, "corr_rst_n under rx reset");
    repeat (3) @(posedge core_clk_root);
    #2;
    rx_rst_n = 1'b1;
    @(posedge core_clk_root);
    #0.5;
    expect_level(rx_core_rst_n, 1'b0, "rx_core_rst_n one edge after release");
    @(posedge core_clk_root);
    #0.5;
    expect_level(rx_core_rst_n, 1'b1, "rx_core_rst_n two edges after release");
    expect_level(fifo_rd_rst_n, 1'b1, "fifo_rd_rst_n two edges after rx release");
    expect_level(rx_rst_n_sync, 1'b0, "rx_rst_n_sync with rx_fclk stopped");
    send_idle(1);
    expect_level(rx_rst_n_sync, 1'b0, "rx_rst_n_sync after one rising edge");
    send_idle(2);
    expect_level(rx_rst_n_sync, 1'b1, "rx_rst_n_sync after two rising edges");
    stop_clock();
  endtask

  task automatic check_flush_timing();
    align_rising();
    @(negedge core_clk_root);
    flush_request = 1'b1;
    @(posedge core_clk_root);
    #0.5;
    expect_level(rx_flush_rst_n, 1'b0, "rx_flush_rst_n once rx_flush is high");
    expect_level(rx_rst_n_sync, 1'b1, "rx_rst_n_sync under flush");
    repeat (2) @(negedge core_clk_root);
    flush_request = 1'b0;
    repeat (3) @(posedge core_clk_root);
    #0.5;
    expect_level(rx_flush_rst_n, 1'b0, "rx_flush_rst_n with rx_fclk stopped");
    send_idle(1);
    expect_level(rx_flush_rst_n, 1'b0, "rx_flush_rst_n after one rising edge");
    send_idle(2);
    expect_level(rx_flush_rst_n, 1'b1, "rx_flush_rst_n after two rising edges");
    stop_clock();
  endtask

  // SCAN MODE
  task automatic check_scan_mode();
    int mismatches;
    capture_request = 1'b0;
    #100;
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    flush_request = 1'b1;
    mismatches = 0;
    for (int i = 0; i < 200; i++) begin
      #(3.71);
      if (core_clk_root !== scan_clk || rx_clk_root !== scan_clk) begin
        mismatches++;
      end
      expect_level(core_rst_n_sync, 1'b1, "core_rst_n_sync in scan mode");
      expect_level(corr_rst_n, 1'b1, "corr_rst_n in scan mode");
      expect_level(fifo_rd_rst_n, 1'b1, "fifo_rd_rst_n in scan mode");
      expect_level(rx_core_rst_n, 1'b1, "rx_core_rst_n in scan mode");
      expect_level(rx_rst_n_sync, 1'b1, "rx_rst_n_sync in scan mode");
      expect_level(rx_flush_rst_n, 1'b1, "rx_flush_rst_n in scan mode");
      if (i == 100) begin
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("clock roots left scan_clk %0d times in scan mode", mismatches));
    end

    // Flush kept off reset pins
    expect_level(rx_flush, 1'b1, "rx_flush flop in scan mode");
    expect_level(u_clock_reset.flush_clear_n, 1'b1, "flush reset pin in scan mode");

    // Gate opened by test enable
    scan_en = 1'b1;
    assembly_ticks = 0;
    #400;
    if (assembly_ticks < 9) begin
      fail($sformatf("assembly clock ticked %0d times with scan_en high", assembly_ticks));
    end
    scan_en = 1'b0;
    flush_request = 1'b0;
    #100;
    scan_mode = 1'b0;
  endtask

  // PHASES
  task automatic run_reset_release();
    // The sample framed on the first rising edge after reset falls inside
    // the receiver's reset release and is not taken.
    send_sample(next_value(), DROPPED);
    send_samples(40, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("reset release");
  endtask

  task automatic run_bursts();
    stall_reads = 1'b1;
    for (int burst = 0; burst < 4; burst++) begin
      send_samples(50 + burst * 7, REQUIRED);
      send_drain_tail();
      stop_clock();
    end
    finish_phase("bursts");
  endtask

  task automatic run_misframed();
    push_pattern(4'b1001);
    push_pattern(4'b1000);
    push_pattern(4'b1100);
    push_pattern(4'b1000);
    push_pattern(4'b1010);
    push_pattern(4'b0000);
    push_pattern(4'b0100);
    push_pattern(4'b1000);
    push_pattern(4'b0010);
    push_pattern(4'b1000);
    push_pattern(4'b1110);
    push_pattern(4'b1111);
    push_pattern(4'b1000);
    push_pattern(4'b0000);
    build_random_stream(0);
    send_stream();
    for (int i = 0; i < 12; i++) begin
      build_random_stream(150);
      send_stream();
      if (i % 3 == 2) begin
        stop_clock();
      end
    end
    stop_clock();
    finish_phase("misframed");
  endtask

  // Pause after one rising edge of tail
  task automatic run_paused_burst();
    send_samples(30, REQUIRED);
    send_idle(1);
    stop_clock();
    send_samples(30, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("paused burst");
  endtask

  task automatic run_window();
    int window_first;
    window_first = received_count;
    send_samples(2048, REQUIRED);
    send_idle(4);
    stop_clock();
    finish_phase("window");
    if (received_count - window_first != 2048) begin
      fail($sformatf("%0d samples of the window arrived", received_count - window_first));
    end
  endtask

  task automatic run_cut_tail();
    send_samples(9, REQUIRED);
    send_sample(next_value(), DROPPED);
    drive_invalid();
    #200;
    if (!skip_flush) begin
      pulse_flush(3);
    end
    stop_clock();
    send_samples(20, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("cut tail and flush");

    // Held sample kept without a flush
    send_samples(5, REQUIRED);
    send_sample(next_value(), REQUIRED);
    stop_clock();
    send_samples(5, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("cut tail kept");
  endtask

  task automatic run_flush_while_running();
    send_samples(10, REQUIRED);
    fork
      send_idle(40);
      begin
        #80;
        pulse_flush(3);
      end
    join
    send_samples(10, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("flush while running");
  endtask

  task automatic run_capture_toggled();
    fork
      begin
        send_samples(20, REQUIRED);
        send_samples(6, OPTIONAL);
        send_samples(20, DROPPED);
        send_samples(6, OPTIONAL);
        send_samples(20, REQUIRED);
        send_drain_tail();
      end
      begin
        #(20 * 40 + 100);
        capture_request = 1'b0;
        #(6 * 40 + 20 * 40);
        capture_request = 1'b1;
      end
    join
    stop_clock();
    finish_phase("capture toggled");
  endtask

  task automatic run_capture_enabled_while_stopped();
    capture_request = 1'b0;
    #200;
    send_samples(10, DROPPED);
    send_drain_tail();
    stop_clock();
    capture_request = 1'b1;
    stop_clock();
    send_samples(20, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("capture enabled while stopped");
  endtask

  // Stale first half behind the closed gate
  task automatic run_capture_enabled_while_idle();
    capture_request = 1'b0;
    #200;
    fork
      begin
        send_samples(5, DROPPED);
        send_idle(30);
        send_samples(20, REQUIRED);
        send_drain_tail();
      end
      begin
        #(5 * 40 + 150);
        capture_request = 1'b1;
      end
    join
    stop_clock();
    finish_phase("capture enabled while idle");
  endtask

  task automatic run_assembly_gate();
    capture_request = 1'b0;
    #200;
    send_idle(4);
    assembly_ticks = 0;
    send_idle(20);
    if (assembly_ticks != 0) begin
      fail($sformatf("assembly clock ticked %0d times with capture off", assembly_ticks));
    end
    capture_request = 1'b1;
    #100;
    send_idle(4);
    assembly_ticks = 0;
    send_idle(20);
    if (assembly_ticks != 10) begin
      fail($sformatf("assembly clock ticked %0d times in 10 cycles with capture on", assembly_ticks));
    end
    stop_clock();
  endtask

  task automatic run_overflow();
    read_request = 1'b0;
    stall_reads = 1'b0;
    overflow_count = 0;
    #100;
    send_samples(8, REQUIRED);
    send_samples(12, DROPPED);
    send_drain_tail();
    stop_clock();
    expect_level(wr_full, 1'b1, "wr_full with the read side stopped");
    if (overflow_count != 12) begin
      fail($sformatf("%0d overflow toggles seen, expected 12", overflow_count));
    end
    read_request = 1'b1;
    #200;

    // The write side sees the freed entries only after three rx_fclk edges,
    // so the first sample after the stop still finds the FIFO full.
    align_rising();
    send_sample(next_value(), DROPPED);
    send_samples(30, REQUIRED);
    send_drain_tail();
    stop_clock();
    if (overflow_count != 13) begin
      fail($sformatf("%0d overflow toggles seen after the restart, expected 13", overflow_count));
    end
    finish_phase("overflow");
    stall_reads = 1'b1;
  endtask

  task automatic run_rx_reset_mid_traffic();
    fork
      begin
        send_samples(40, REQUIRED);
        send_samples(20, OPTIONAL);
        send_samples(40, REQUIRED);
        send_drain_tail();
      end
      pulse_rx_reset(40 * 40 + 200, 40.0);
    join
    stop_clock();
    finish_phase("rx reset mid-traffic");
  endtask

  task automatic run_core_reset_mid_traffic();
    fork
      begin
        send_samples(40, REQUIRED);
        send_samples(20, OPTIONAL);
        send_samples(40, REQUIRED);
        send_drain_tail();
      end
      pulse_core_reset(40 * 40 + 200, 40.0);
    join
    stop_clock();
    finish_phase("core reset mid-traffic");
  endtask

  // Sample on second rising edge lost
  task automatic run_rx_reset_release();
    rx_rst_n = 1'b0;
    #50;
    rx_rst_n = 1'b1;
    #100;
    send_idle(2);
    send_sample(next_value(), DROPPED);
    send_samples(20, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("rx reset release");
  endtask

  task automatic run_reset_timing();
    stall_reads = 1'b0;
    check_core_reset_timing();
    check_rx_reset_timing();
    check_flush_timing();
    send_samples(20, REQUIRED);
    send_drain_tail();
    stop_clock();
    finish_phase("after reset timing");
  endtask

  // SEQUENCE
  initial begin
    random_outside = $test$plusargs("random_outside");
    skip_flush = $test$plusargs("skip_flush");
    $timeformat(-9, 3, " ns", 0);
    drive_invalid();
    #5;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;

    // Clock the receiver once under reset. A two-state simulator may start a
    // reset net low with no edge, and the flops would keep random contents.
    send_idle(4);
    stop_clock();
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    capture_request = 1'b1;
    #100;
    checking = 1'b1;

    run_reset_release();
    run_bursts();
    run_misframed();
    run_paused_burst();
    run_window();
    run_cut_tail();
    run_flush_while_running();
    run_capture_toggled();
    run_capture_enabled_while_stopped();
    run_capture_enabled_while_idle();
    run_assembly_gate();
    run_overflow();
    run_rx_reset_mid_traffic();
    run_core_reset_mid_traffic();
    run_rx_reset_release();
    run_reset_timing();
    check_scan_mode();

    $display("%0d samples received in all", received_count);
    if (errors == 0) begin
      $display("RX UNIT PASS");
    end else begin
      $display("RX UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
