// Command packet assembly, register writes and code write streaming.
module acq_cmd_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  // packet handed to the sequencer
  output logic        packet_valid,
  output logic [3:0]  packet_opcode,
  output logic [31:0] packet_word0,
  output logic [31:0] packet_word1,
  output logic [31:0] packet_word2,
  input  logic        packet_take,

  // executed here
  output logic [4:0]  energy_shift,
  output logic        code_wr_en,
  output logic [8:0]  code_wr_addr,
  output logic [31:0] code_wr_data
);

  localparam logic [3:0] REG_WRITE = 4'h1;
  localparam logic [3:0] CODE_WRITE = 4'h2;
  localparam logic [3:0] SWEEP = 4'h5;
  localparam logic [3:0] DROPS = 4'h7;

  logic       accept;
  logic       streaming;
  logic [1:0] word_count;
  logic [9:0] stream_left;
  logic [8:0] stream_address;
  logic [3:0] opcode;
  logic       known;
  logic       complete;
  logic       take;

  assign accept = cmd_valid && cmd_ready;
  assign streaming = stream_left != 10'd0;
  assign opcode = cmd_data[31:28];
  assign known = opcode != 4'h0 && opcode <= DROPS;
  assign take = packet_valid && packet_take;

  // A packet is complete on its last word, SWEEP taking three.
  always_comb begin
    complete = 1'b0;
    if (accept && !streaming) begin
      if (word_count == 2'd0) begin
        complete = known && opcode != SWEEP;
      end else begin
        complete = word_count == 2'd2;
      end
    end
  end

  // PACKET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      packet_valid <= 1'b0;
      packet_opcode <= '0;
      packet_word0 <= '0;
      packet_word1 <= '0;
      packet_word2 <= '0;
      word_count <= '0;
    end else begin
      cmd_ready <= !(complete || (packet_valid && !take));
      if (complete) begin
        packet_valid <= 1'b1;
      end else if (take) begin
        packet_valid <= 1'b0;
      end

      if (accept && !streaming) begin
        case (word_count)
          2'd0: begin
            packet_opcode <= opcode;
            packet_word0 <= cmd_data;
            if (opcode == SWEEP) begin
              word_count <= 2'd1;
            end
          end
          2'd1: begin
            packet_word1 <= cmd_data;
            word_count <= 2'd2;
          end
          default: begin
            packet_word2 <= cmd_data;
            word_count <= 2'd0;
          end
        endcase
      end
    end
  end

  // REGISTER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_shift <= 5'd10;
    end else if (take && packet_opcode == REG_WRITE && packet_word0[23:16] == 8'h00) begin
      energy_shift <= packet_word0[4:0];
    end
  end

  // CODE WRITE STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_left <= '0;
      stream_address <= '0;
      code_wr_en <= 1'b0;
      code_wr_addr <= '0;
      code_wr_data <= '0;
    end else begin
      code_wr_en <= accept && streaming;
      if (take && packet_opcode == CODE_WRITE) begin
        stream_left <= 10'(packet_word0[20:12]) + 10'd1;
        stream_address <= packet_word0[8:0];
      end else if (accept && streaming) begin
        stream_left <= stream_left - 10'd1;
        stream_address <= stream_address + 9'd1;
        code_wr_addr <= stream_address;
        code_wr_data <= cmd_data;
      end
    end
  end

endmodule
