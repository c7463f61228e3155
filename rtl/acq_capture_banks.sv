// Capture banks A and B, filled from the receiver FIFO and read by the load pass.
module acq_capture_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        rx_core_rst_n,
  input  logic        scan_en,

  // receiver FIFO read side
  input  logic        rd_valid,
  input  logic [15:0] rd_data,
  output logic        rd_en,
  input  logic        overflow_toggle,
  input  logic        rx_clock_toggle,
  output logic        rx_flush,

  // load pass
  input  logic        load_start,
  input  logic        load_read,
  input  logic [8:0]  load_address,
  output logic        load_data_valid,
  output logic [8:0]  load_data_address,
  output logic [31:0] load_even_data,
  output logic [31:0] load_odd_data,
  output logic [31:0] load_start_count,
  input  logic        load_done,

  // status
  output logic [1:0]  bank_state_a,
  output logic [1:0]  bank_state_b,
  output logic        bank_full,
  output logic [31:0] sample_count,
  output logic        overflow,
  input  logic        overflow_clear,
  output logic [15:0] partial_count,
  output logic [31:0] drop_count,
  input  logic        drops_clear
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] LOADING = 2'd3;

  logic [1:0][1:0] state;
  logic            pop;
  logic            fill_bank;
  logic [10:0]     fill_position;
  logic            filling;
  logic            start_bank;
  logic            store;
  logic            bank_bit;
  logic [10:0]     position;
  logic            window_end;
  logic            discard;
  logic            burst_end;

  assign rd_en = 1'b1;
  assign pop = rd_valid;

  // FILL DECISION
  // Bank A is taken when both are free.
  assign filling = state[fill_bank] == FILLING;
  assign start_bank = state[0] != FREE;
  assign store = pop && (filling || state[0] == FREE || state[1] == FREE);
  assign bank_bit = filling ? fill_bank : start_bank;
  assign position = filling ? fill_position : 11'd0;
  assign window_end = store && position == 11'd2047;
  assign discard = filling && (burst_end || !rx_core_rst_n);

  // SAMPLE PATH
  logic        fill_clk;
  logic        write_valid;
  logic        write_bank;
  logic        write_macro;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [15:0] held_sample;
  logic [1:0][31:0] window_start;

  acq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (pop | write_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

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

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      fill_bank <= 1'b0;
      fill_position <= '0;
      held_sample <= '0;
      window_start <= '0;
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_macro <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= 1'b0;
      if (pop) begin
        sample_count <= sample_count + 32'd1;
      end
      if (store) begin
        fill_bank <= bank_bit;
        fill_position <= position + 11'd1;
        if (!filling) begin
          window_start[bank_bit] <= sample_count;
        end
        if (!position[0]) begin
          held_sample <= rd_data;
        end else begin
          write_valid <= 1'b1;
          write_bank <= bank_bit;
          write_macro <= position[1];
          write_address <= position[10:2];
          write_data <= {rd_data, held_sample};
        end
      end
    end
  end

  // BANK STATES
  logic older_bank;   // the bank that filled first while both are full
  logic load_bank;
  logic load_choice;

  assign load_choice = state[0] == FULL && state[1] == FULL ? older_bank : state[0] != FULL;
  assign bank_full = state[0] == FULL || state[1] == FULL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
      older_bank <= 1'b0;
      load_bank <= 1'b0;
    end else begin
      if (store && !filling) begin
        state[bank_bit] <= FILLING;
      end
      if (window_end) begin
        state[bank_bit] <= FULL;
        older_bank <= state[!bank_bit] == FULL ? !bank_bit : bank_bit;
      end
      if (discard) begin
        state[fill_bank] <= FREE;
      end
      if (load_start) begin
        state[load_choice] <= LOADING;
        load_bank <= load_choice;
      end
      if (load_done) begin
        state[load_bank] <= FREE;
      end
    end
  end

  assign bank_state_a = state[0];
  assign bank_state_b = state[1];

  // BURST END
  // A receiver reset discards the filling window itself and ends the burst.
  logic       burst_active;
  logic [3:0] idle_count;

  assign burst_end = burst_active && !pop && idle_count == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      idle_count <= '0;
    end else begin
      if (!rx_core_rst_n) begin
        burst_active <= 1'b0;
        idle_count <= '0;
      end else if (pop) begin
        burst_active <= 1'b1;
        idle_count <= '0;
      end else if (burst_end) begin
        burst_active <= 1'b0;
      end else if (burst_active) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  // RECEIVER FLUSH
  // rx_fclk counts as stopped once its toggle has not changed for eight
  // cycles, three times its 50 MHz period. The flush is pulsed only then,
  // so its asynchronous clear never meets a running receiver. A receiver
  // reset holds the toggle, so the watch restarts after it.
  logic       clock_level;
  logic       clock_last;
  logic       rx_running;
  logic [2:0] quiet_count;
  logic       rx_stopped;
  logic [2:0] flush_count;

  acq_sync #(.WIDTH(1), .STAGES(2)) u_rx_clock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_clock_toggle),
    .q     (clock_level)
  );

  assign rx_stopped = rx_running && rx_core_rst_n && clock_level == clock_last && quiet_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_last <= 1'b0;
      rx_running <= 1'b0;
      quiet_count <= '0;
      flush_count <= '0;
      rx_flush <= 1'b0;
    end else begin
      clock_last <= clock_level;
      if (!rx_core_rst_n) begin
        rx_running <= 1'b0;
        quiet_count <= '0;
      end else if (clock_level != clock_last) begin
        rx_running <= 1'b1;
        quiet_count <= '0;
      end else if (rx_stopped) begin
        rx_running <= 1'b0;
      end else if (rx_running) begin
        quiet_count <= quiet_count + 3'd1;
      end

      if (rx_stopped) begin
        rx_flush <= 1'b1;
        flush_count <= 3'd7;
      end else if (flush_count != 3'd0) begin
        flush_count <= flush_count - 3'd1;
      end else begin
        rx_flush <= 1'b0;
      end
    end
  end

  // DROP COUNTERS
  logic [15:0] partial_base;
  logic [31:0] drop_base;

  assign partial_base = drops_clear ? 16'd0 : partial_count;
  assign drop_base = drops_clear ? 32'd0 : drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_count <= '0;
      drop_count <= '0;
    end else begin
      partial_count <= partial_base;
      drop_count <= drop_base;
      if (discard && partial_base != 16'hffff) begin
        partial_count <= partial_base + 16'd1;
      end
      if (pop && !store && drop_base != 32'hffff_ffff) begin
        drop_count <= drop_base + 32'd1;
      end
    end
  end

  // RECEIVER OVERFLOW
  // The edge detector sits on the FIFO read reset, so the receiver's toggle
  // returning to zero in a receiver reset is never taken for an overflow.
  logic overflow_level;
  logic overflow_last;

  acq_sync #(.WIDTH(1), .STAGES(3)) u_overflow_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_level)
  );

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      overflow_last <= 1'b0;
    end else begin
      overflow_last <= overflow_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      if (overflow_level != overflow_last) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end
    end
  end

  // MACROS
  logic [1:0][1:0]        macro_enable;
  logic [1:0][1:0]        macro_write;
  logic [1:0][1:0][8:0]   macro_address;
  logic [1:0][1:0][31:0]  macro_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_select
    for (genvar m = 0; m < 2; m++) begin : g_macro
      assign macro_write[b][m] = write_valid && write_bank == 1'(b) && write_macro == 1'(m);
      assign macro_enable[b][m] = macro_write[b][m] || (load_read && load_bank == 1'(b));
      assign macro_address[b][m] = macro_write[b][m] ? write_address : load_address;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    acq_sram_512x32 u_even (
      .clk        (clk),
      .enable     (macro_enable[b][0]),
      .write      (macro_write[b][0]),
      .address    (macro_address[b][0]),
      .write_data (write_data),
      .read_data  (macro_read_data[b][0])
    );

    acq_sram_512x32 u_odd (
      .clk        (clk),
      .enable     (macro_enable[b][1]),
      .write      (macro_write[b][1]),
      .address    (macro_address[b][1]),
      .write_data (write_data),
      .read_data  (macro_read_data[b][1])
    );
  end

  // LOAD DATA
  logic [1:0]      load_pending;
  logic [1:0][8:0] load_pending_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= '0;
      load_pending_address <= '0;
      load_data_valid <= 1'b0;
      load_data_address <= '0;
      load_even_data <= '0;
      load_odd_data <= '0;
    end else begin
      if (checks_on) assert (!(write_valid && load_read && write_bank == load_bank));
      load_pending <= {load_pending[0], load_read};
      load_pending_address <= {load_pending_address[0], load_address};
      load_data_valid <= load_pending[1];
      load_data_address <= load_pending_address[1];
      if (load_pending[1]) begin
        load_even_data <= load_bank ? macro_read_data[1][0] : macro_read_data[0][0];
        load_odd_data <= load_bank ? macro_read_data[1][1] : macro_read_data[0][1];
      end
    end
  end

  assign load_start_count = window_start[load_bank];

endmodule
