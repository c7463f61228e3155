// Code memory with the chip stream for the lane row and the code word reads.
module corr_code #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        pass_start,
  input  logic [3:0]  stream_user,
  input  logic [10:0] stream_base,
  input  logic [3:0]  report_user,
  input  logic        peak_read,
  input  logic [4:0]  peak_word,
  input  logic        request,
  input  logic [4:0]  request_word,
  output logic        chip,           // chip of lane 0, two cycles ahead of its sample
  output logic        fetch,          // the stream takes the memory port this cycle
  output logic [31:0] read_data,
  output logic [31:0] request_data,
  output logic        request_valid
);

  // Lane j correlates sample n with the chip that lane 0 used j samples
  // earlier, so the stream starts LANES-1 positions before sample 0. The
  // load point puts sample 0 and its chip into lane 0 in the same cycle.
  localparam logic [3:0]  LEAD   = 4'(15 - LANES);
  localparam logic [10:0] BEHIND = 11'(LANES - 1);
  localparam logic [11:0] LENGTH = 12'(2046 + LANES);

  // STREAM START
  logic       lead_armed;
  logic [3:0] lead;
  logic       load;

  assign load = lead_armed & (lead == 4'd0);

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
      lead_armed <= 1'b0;
      lead       <= '0;
    end else if (pass_start) begin
      lead_armed <= 1'b1;
      lead       <= LEAD;
    end else if (load) begin
      lead_armed <= 1'b0;
    end else if (lead_armed) begin
      lead <= lead - 4'd1;
    end
  end

  // STREAM POSITION
  logic        active;
  logic        opening;
  logic [10:0] position;
  logic [11:0] remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      opening   <= 1'b0;
      position  <= '0;
      remaining <= '0;
    end else if (load) begin
      active    <= 1'b1;
      opening   <= 1'b1;
      position  <= 11'd0 - stream_base - BEHIND;
      remaining <= LENGTH;
    end else if (active) begin
      opening   <= 1'b0;
      position  <= position + 11'd1;
      remaining <= remaining - 12'd1;
      if (remaining == 12'd0) begin
        active <= 1'b0;
      end
    end
  end

  // A word is read only when the stream enters it.
  assign fetch = active & (opening | (position[5:0] == 6'd0));

  // CODE MEMORY
  logic       memory_enable;
  logic [8:0] memory_address;

  always_comb begin
    memory_enable = write_enable | fetch | peak_read | request;
    if (write_enable) begin
      memory_address = write_address;
    end else if (fetch) begin
      memory_address = {stream_user, position[10:6]};
    end else if (peak_read) begin
      memory_address = {report_user, peak_word};
    end else begin
      memory_address = {report_user, request_word};
    end
  end

  acq_sram_512x32 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_enable),
    .address    (memory_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // STREAM WORD
  // Peak and request reads may use the port while a pass runs, so a fetched
  // word is kept here for its 64 positions and read_data only on arrival.
  logic        fetch_1;
  logic        fetch_2;
  logic [31:0] stream_word;
  logic [31:0] word;

  assign word = fetch_2 ? read_data : stream_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_1     <= 1'b0;
      fetch_2     <= 1'b0;
      stream_word <= '0;
    end else begin
      fetch_1 <= fetch;
      fetch_2 <= fetch_1;
      if (fetch_2) begin
        stream_word <= read_data;
      end
    end
  end

  // CHIP SELECT
  logic       select_valid_1;
  logic       select_valid_2;
  logic [4:0] select_bit_1;
  logic [4:0] select_bit_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_1 <= 1'b0;
      select_valid_2 <= 1'b0;
      select_bit_1   <= '0;
      select_bit_2   <= '0;
      chip           <= 1'b0;
    end else begin
      select_valid_1 <= active;
      select_valid_2 <= select_valid_1;
      select_bit_1   <= position[5:1];
      select_bit_2   <= select_bit_1;
      if (select_valid_2) begin
        chip <= word[select_bit_2];
      end
    end
  end

  // REQUESTED WORD AND ACCESS CHECKS
  logic request_1;
  logic request_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_1     <= 1'b0;
      request_2     <= 1'b0;
      request_valid <= 1'b0;
      request_data  <= '0;
    end else begin
      request_1     <= request;
      request_2     <= request_1;
      request_valid <= request_2;
      if (request_2) begin
        request_data <= read_data;
      end
      if (checks_on) assert (!(write_enable && (active || peak_read || request)));
      if (checks_on) assert (!(fetch && (peak_read || request)));
      if (checks_on) assert (!(peak_read && request));
    end
  end

endmodule
