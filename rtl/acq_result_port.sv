// Result FIFO of 32 words with the output registers of the result port.
module acq_result_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic [5:0]  free_words,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][31:0] store;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             count;
  logic                   advance;
  logic                   pop;

  // OUTPUT REGISTER
  assign advance = !res_valid || res_ready;
  assign pop = advance && count != 6'd0;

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
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (advance) begin
      res_valid <= count != 6'd0;
      if (count != 6'd0) begin
        res_data <= store[read_pointer];
      end
    end
  end

  // STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (checks_on) assert (!push || count < 6'(DEPTH));
      if (push) begin
        store[write_pointer] <= push_data;
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
    end
  end

  assign free_words = 6'(DEPTH) - count;

endmodule
