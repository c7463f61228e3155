// Small chains mixing both clock edges, clock gates and lockup latches of both polarities.
module scan_edges (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire clk_a;
 wire clk_b;
 wire clk_c;
 wire clk_n;
 wire clk_nb;
 wire clk_gated;
 wire one;

 // CLOCK TREE
 sg13g2_buf_4 root_buffer (.A(core_clk), .X(clk_a));
 sg13g2_buf_4 branch_buffer (.A(clk_a), .X(clk_b));
 sg13g2_buf_4 leaf_buffer (.A(clk_b), .X(clk_c));
 sg13g2_inv_2 clock_inverter (.A(clk_a), .Y(clk_n));
 sg13g2_buf_4 inverted_buffer (.A(clk_n), .X(clk_nb));
 sg13g2_slgcp_1 clock_gate (.GATE(scan_in[3]), .SCE(scan_en), .CLK(clk_b), .GCLK(clk_gated));
 sg13g2_tiehi reset_tie (.L_HI(one));

 // CHAIN 0, BOTH LATCH POLARITIES
 sg13g2_buf_2 in_buffer_0 (.A(scan_in[0]), .X(chain0_in));
 sg13g2_sdfrbpq_1 rise_0a (.Q(chain0_a), .CLK(clk_c), .RESET_B(one), .SCD(chain0_in), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 rise_0b (.Q(chain0_b), .CLK(clk_gated), .RESET_B(one), .SCD(chain0_a), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fall_0c (.Q(chain0_c), .CLK(clk_nb), .RESET_B(one), .SCD(chain0_b), .D(one), .SCE(scan_en));
 sg13g2_dllrq_1 open_low_0d (.D(chain0_c), .GATE_N(clk_a), .RESET_B(one), .Q(chain0_d));
 sg13g2_sdfrbpq_1 rise_0e (.Q(chain0_e), .CLK(clk_c), .RESET_B(one), .SCD(chain0_d), .D(one), .SCE(scan_en));
 sg13g2_dllrq_1 open_high_0f (.D(chain0_e), .GATE_N(clk_n), .RESET_B(one), .Q(chain0_f));
 sg13g2_sdfrbpq_1 fall_0g (.Q(chain0_g), .CLK(clk_n), .RESET_B(one), .SCD(chain0_f), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fall_0h (.Q(chain0_h), .CLK(clk_nb), .RESET_B(one), .SCD(chain0_g), .D(one), .SCE(scan_en));
 sg13g2_dllrq_1 open_low_0i (.D(chain0_h), .GATE_N(clk_b), .RESET_B(one), .Q(chain0_i));
 sg13g2_sdfrbpq_1 rise_0j (.Q(chain0_j), .CLK(clk_gated), .RESET_B(one), .SCD(chain0_i), .D(one), .SCE(scan_en));
 sg13g2_buf_2 out_buffer_0 (.A(chain0_j), .X(chain0_out));
 assign scan_out[0] = chain0_out;

 // CHAIN 1, FALLING FLOP BEHIND A LATCH THAT OPENS ON ITS EDGE
 sg13g2_sdfrbpq_1 rise_1a (.Q(chain1_a), .CLK(clk_c), .RESET_B(one), .SCD(scan_in[1]), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 rise_1b (.Q(chain1_b), .CLK(clk_a), .RESET_B(one), .SCD(chain1_a), .D(one), .SCE(scan_en));
 sg13g2_dllrq_1 open_low_1c (.D(chain1_b), .GATE_N(clk_c), .RESET_B(one), .Q(chain1_c));
 sg13g2_sdfrbpq_1 fall_1d (.Q(chain1_d), .CLK(clk_nb), .RESET_B(one), .SCD(chain1_c), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fall_1e (.Q(chain1_e), .CLK(clk_n), .RESET_B(one), .SCD(chain1_d), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 rise_1f (.Q(chain1_f), .CLK(clk_b), .RESET_B(one), .SCD(chain1_e), .D(one), .SCE(scan_en));
 sg13g2_inv_1 out_inverter_1 (.A(chain1_f), .Y(chain1_out));
 assign scan_out[1] = chain1_out;

 // CHAIN 2, ALTERNATING EDGES
 sg13g2_sdfrbpq_1 rise_2a (.Q(chain2_a), .CLK(clk_a), .RESET_B(one), .SCD(scan_in[2]), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fall_2b (.Q(chain2_b), .CLK(clk_n), .RESET_B(one), .SCD(chain2_a), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 rise_2c (.Q(chain2_c), .CLK(clk_b), .RESET_B(one), .SCD(chain2_b), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 fall_2d (.Q(chain2_d), .CLK(clk_nb), .RESET_B(one), .SCD(chain2_c), .D(one), .SCE(scan_en));
 assign scan_out[2] = chain2_d;

 // CHAIN 3, RISING FLOP BEHIND A LATCH THAT OPENS ON ITS EDGE
 sg13g2_sdfrbpq_1 rise_3a (.Q(chain3_a), .CLK(clk_a), .RESET_B(one), .SCD(scan_in[3]), .D(one), .SCE(scan_en));
 sg13g2_dllrq_1 open_high_3b (.D(chain3_a), .GATE_N(clk_nb), .RESET_B(one), .Q(chain3_b));
 sg13g2_sdfrbpq_1 rise_3c (.Q(chain3_c), .CLK(clk_c), .RESET_B(one), .SCD(chain3_b), .D(one), .SCE(scan_en));
 assign scan_out[3] = chain3_c;
endmodule
