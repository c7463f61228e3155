// Functional models of the kit's clock gates and latches for zero-delay shift simulation.

// CLOCK GATES
// Liberty gives these only as a state table.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;

  reg enable_latched;

  always @(CLK or GATE)
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule

// LATCHES
// The output of a latch changes 1 ps after its input. Without that delay a
// flop that samples on the edge that opens the latch would take the new
// value in the simulator, which the silicon never does.
module sg13g2_dlhq_1 (D, GATE, Q);
  input D;
  input GATE;
  output Q;

  reg state;

  always @(D or GATE)
    if (GATE)
      state = D;

  assign #0.001 Q = state;

endmodule

module sg13g2_dlhrq_1 (D, GATE, RESET_B, Q);
  input D;
  input GATE;
  input RESET_B;
  output Q;

  reg state;

  always @(D or GATE or RESET_B)
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;

  assign #0.001 Q = state;

endmodule

module sg13g2_dlhr_1 (D, GATE, RESET_B, Q, Q_N);
  input D;
  input GATE;
  input RESET_B;
  output Q;
  output Q_N;

  reg state;

  always @(D or GATE or RESET_B)
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;

  assign #0.001 Q = state;
  assign #0.001 Q_N = ~state;

endmodule

module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;

  reg state;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  assign #0.001 Q = state;

endmodule

module sg13g2_dllr_1 (D, GATE_N, RESET_B, Q, Q_N);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;
  output Q_N;

  reg state;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  assign #0.001 Q = state;
  assign #0.001 Q_N = ~state;

endmodule
