// Running peak over the commanded phases of a sweep and the peak report.
module corr_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic        result_first,
  input  logic        result_last,
  input  logic        result_commanded,
  input  logic [41:0] result_energy,
  input  logic [10:0] result_phase,
  input  logic [20:0] result_i,
  input  logic [20:0] result_q,
  input  logic [10:0] pending_phase,
  input  logic [15:0] pending_value,
  input  logic [63:0] energy_data,
  output logic        energy_read,
  output logic [8:0]  energy_address,
  input  logic [31:0] code_data,
  input  logic        code_busy,
  output logic        code_read,
  output logic [4:0]  code_word,
  output logic        peak_valid,
  output logic [41:0] peak_energy,
  output logic [10:0] peak_phase,
  output logic [20:0] peak_i,
  output logic [20:0] peak_q,
  output logic [15:0] peak_nbr_lo,
  output logic [15:0] peak_nbr_hi,
  output logic [31:0] peak_code0,
  output logic [31:0] peak_code1
);

  // RUNNING MAXIMUM
  logic        found;
  logic        take;
  logic [41:0] best_energy;
  logic [10:0] best_phase;
  logic [20:0] best_i;
  logic [20:0] best_q;

  assign take = result_valid & result_commanded & (result_first | !found | (result_energy > best_energy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found       <= 1'b0;
      best_energy <= '0;
      best_phase  <= '0;
      best_i      <= '0;
      best_q      <= '0;
    end else if (take) begin
      found       <= 1'b1;
      best_energy <= result_energy;
      best_phase  <= result_phase;
      best_i      <= result_i;
      best_q      <= result_q;
    end else if (result_valid && result_first) begin
      found       <= 1'b0;
    end
  end

  // NEIGHBOUR READS
  // report[0] and report[1] drive the two energy reads, report[2] and
  // report[3] see their data on the memory outputs.
  logic [3:0]  report;
  logic [10:0] low_phase;
  logic [10:0] high_phase;
  logic [10:0] chip_offset;
  logic [4:0]  first_word;

  assign low_phase   = best_phase - 11'd1;
  assign high_phase  = best_phase + 11'd1;
  assign chip_offset = 11'd0 - best_phase;
  assign first_word  = chip_offset[10:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report <= '0;
    end else begin
      report <= {report[2:0], result_valid & result_last};
    end
  end

  assign energy_read    = report[0] | report[1];
  assign energy_address = report[0] ? low_phase[10:2] : high_phase[10:2];

  // CODE READS
  // A pass of the next sweep may already fetch its code words. The fetch
  // keeps the port, and each code read here waits for a free cycle.
  logic [1:0] code_wanted;
  logic       code_second;
  logic [1:0] code_issued_1;
  logic [1:0] code_issued_2;

  assign code_read   = (|code_wanted) & ~code_busy;
  assign code_second = ~code_wanted[0];
  assign code_word   = code_second ? first_word + 5'd1 : first_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_wanted   <= '0;
      code_issued_1 <= '0;
      code_issued_2 <= '0;
    end else begin
      if (result_valid && result_last) begin
        code_wanted <= 2'b11;
      end else if (code_read) begin
        code_wanted <= {code_wanted[1] & code_wanted[0], 1'b0};
      end
      code_issued_1 <= {code_read & code_second, code_read & ~code_second};
      code_issued_2 <= code_issued_1;
    end
  end

  // NEIGHBOUR SELECT
  logic [15:0] low_entry;
  logic [15:0] high_entry;
  logic [15:0] low_held;
  logic [15:0] high_held;
  logic [31:0] code_held;

  assign low_entry  = (low_phase == pending_phase) ? pending_value : energy_data[{low_phase[1:0], 4'd0} +: 16];
  assign high_entry = (high_phase == pending_phase) ? pending_value : energy_data[{high_phase[1:0], 4'd0} +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_held  <= '0;
      high_held <= '0;
      code_held <= '0;
    end else begin
      if (report[2]) begin
        low_held <= low_entry;
      end
      if (report[3]) begin
        high_held <= high_entry;
      end
      if (code_issued_2[0]) begin
        code_held <= code_data;
      end
    end
  end

  // REPORT
  // The second code word comes with the high neighbour, or up to two
  // cycles later where fetches held its reads back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid  <= 1'b0;
      peak_energy <= '0;
      peak_phase  <= '0;
      peak_i      <= '0;
      peak_q      <= '0;
      peak_nbr_lo <= '0;
      peak_nbr_hi <= '0;
      peak_code0  <= '0;
      peak_code1  <= '0;
    end else begin
      peak_valid <= code_issued_2[1];
      if (code_issued_2[1]) begin
        peak_energy <= best_energy;
        peak_phase  <= best_phase;
        peak_i      <= best_i;
        peak_q      <= best_q;
        peak_nbr_lo <= low_held;
        peak_nbr_hi <= report[3] ? high_entry : high_held;
        peak_code0  <= code_held;
        peak_code1  <= code_data;
      end
    end
  end

endmodule
