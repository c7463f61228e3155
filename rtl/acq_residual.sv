// Residual window bank with its load, search and cancellation access schedules.
module acq_residual (
  input  logic        clk,
  input  logic        rst_n,

  // load pass from a capture bank
  input  logic        load_start,
  output logic        load_read,
  output logic [8:0]  load_address,
  input  logic        load_data_valid,
  input  logic [8:0]  load_data_address,
  input  logic [31:0] load_even_data,
  input  logic [31:0] load_odd_data,
  input  logic [31:0] load_start_count,
  output logic        load_done,

  // search stream
  input  logic        search_start,
  output logic        sample_valid,
  output logic [15:0] sample_data,

  // cancellation
  input  logic        cancel_start,
  output logic [31:0] cancel_word,
  output logic        cancel_word_fresh,
  input  logic        cancel_write_valid,
  input  logic [9:0]  cancel_write_index,
  input  logic [31:0] cancel_write_data,
  output logic        cancel_write,
  output logic        cancel_done,

  // window
  output logic        window_loaded,
  output logic [31:0] window_start_count
);

  // LOAD READS
  logic load_reading;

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
      load_reading <= 1'b0;
      load_read <= 1'b0;
      load_address <= '0;
    end else begin
      if (load_start) begin
        load_reading <= 1'b1;
        load_read <= 1'b1;
        load_address <= '0;
      end else if (load_reading) begin
        load_address <= load_address + 9'd1;
        if (load_address == 9'd510) begin
          load_reading <= 1'b0;
        end
      end else begin
        load_read <= 1'b0;
      end
    end
  end

  // READ SCHEDULE
  // One word every second cycle, alternating macros, so sample n of the
  // window leaves in cycle start + 4 + n.
  logic        reading;
  logic        read_for_search;
  logic [10:0] read_position;   // sample position, a word is read on each even one
  logic        read_issue;
  logic [10:0] issue_position;

  assign read_issue = search_start || cancel_start || (reading && !read_position[0]);
  assign issue_position = reading ? read_position : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_for_search <= 1'b0;
      read_position <= '0;
    end else begin
      if (search_start || cancel_start) begin
        reading <= 1'b1;
        read_for_search <= search_start;
        read_position <= 11'd1;
      end else if (reading) begin
        read_position <= read_position + 11'd1;
        if (read_position == 11'd2047) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // MACRO PORTS
  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][8:0]   macro_address;
  logic [1:0][31:0]  macro_write_data;
  logic [1:0][31:0]  macro_read_data;
  logic [1:0]        load_write_next;
  logic [1:0]        read_next;
  logic [1:0]        cancel_write_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      load_write_next[m] = load_data_valid;
      read_next[m] = read_issue && issue_position[1] == m[0];
      cancel_write_next[m] = cancel_write_valid && cancel_write_index[0] == m[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address <= '0;
      macro_write_data <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (checks_on) assert (32'(load_write_next[m]) + 32'(read_next[m]) + 32'(cancel_write_next[m]) <= 1);
        macro_enable[m] <= load_write_next[m] | read_next[m] | cancel_write_next[m];
        macro_write[m] <= load_write_next[m] | cancel_write_next[m];
        if (load_write_next[m]) begin
          macro_address[m] <= load_data_address;
          macro_write_data[m] <= m == 0 ? load_even_data : load_odd_data;
        end else if (cancel_write_next[m]) begin
          macro_address[m] <= cancel_write_index[9:1];
          macro_write_data[m] <= cancel_write_data;
        end else if (read_next[m]) begin
          macro_address[m] <= issue_position[10:2];
        end
      end
    end
  end

  acq_sram_512x32 u_even (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  acq_sram_512x32 u_odd (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  // READ DATA
  logic [2:0] pending_valid;
  logic [2:0] pending_macro;
  logic [2:0] pending_search;
  logic       word_for_search;
  logic       high_half_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_macro <= '0;
      pending_search <= '0;
      cancel_word <= '0;
      cancel_word_fresh <= 1'b0;
      word_for_search <= 1'b0;
      high_half_next <= 1'b0;
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0], read_issue};
      pending_macro <= {pending_macro[1:0], issue_position[1]};
      pending_search <= {pending_search[1:0], search_start || (reading && read_for_search)};

      cancel_word_fresh <= pending_valid[2];
      if (pending_valid[2]) begin
        cancel_word <= pending_macro[2] ? macro_read_data[1] : macro_read_data[0];
        word_for_search <= pending_search[2];
      end

      // The high half leaves one cycle after the low half, from the word register.
      high_half_next <= pending_valid[2];
      if (pending_valid[2] && pending_search[2]) begin
        sample_valid <= 1'b1;
        sample_data <= pending_macro[2] ? macro_read_data[1][15:0] : macro_read_data[0][15:0];
      end else if (high_half_next && word_for_search) begin
        sample_valid <= 1'b1;
        sample_data <= cancel_word[31:16];
      end else begin
        sample_valid <= 1'b0;
      end
    end
  end

  // WRITE REPORTS AND WINDOW
  logic load_last;
  logic cancel_last;

  assign load_last = load_data_valid && load_data_address == 9'd511;
  assign cancel_last = cancel_write_valid && cancel_write_index == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      cancel_write <= 1'b0;
      cancel_done <= 1'b0;
      window_loaded <= 1'b0;
      window_start_count <= '0;
    end else begin
      load_done <= load_last;
      cancel_write <= cancel_write_valid;
      cancel_done <= cancel_last;
      if (load_last) begin
        window_loaded <= 1'b1;
        window_start_count <= load_start_count;
      end
    end
  end

endmodule
