// Clock gate with test enable, held open during reset
module ofdr_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The clock runs while reset is asserted, so that every register behind
  // the gate takes its reset value from any start state.
  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
