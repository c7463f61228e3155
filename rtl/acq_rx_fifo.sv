// Eight-entry asynchronous sample FIFO from rx_fclk into core_clk.
module acq_rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [15:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  input  logic        rd_en
);

  logic [15:0] entry [8];
  logic [3:0]  wr_binary;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_binary_next;
  logic [3:0]  rd_gray_sync;
  logic        push;
  logic [3:0]  rd_binary;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_binary_next;
  logic [3:0]  wr_gray_sync;
  logic        pop;

  // WRITE SIDE
  assign wr_full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The entries take no reset. An rx reset reaches the read side two core
  // cycles after the write side, and entries cleared in between would be
  // popped as false zero samples.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      entry[wr_binary[2:0]] <= wr_data;
    end
  end

  acq_sync #(.WIDTH(4), .STAGES(3)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // READ SIDE
  // An entry is read straight from the write-side flops. It is stable from
  // the moment its write pointer value arrives through the synchronizer until
  // the read pointer passes it.
  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data = entry[rd_binary[2:0]];
  assign pop = rd_valid & rd_en;
  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  acq_sync #(.WIDTH(4), .STAGES(3)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

endmodule
