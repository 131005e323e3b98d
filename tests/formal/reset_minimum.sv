// Minimum reset length, counted on the unit's own clock
module formal_reset_minimum #(
  parameter int MINIMUM = 16
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset_seen
);

  logic [4:0] low_edges;

  initial low_edges = 5'd0;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != 5'(MINIMUM)) begin
      low_edges <= low_edges + 5'd1;
    end
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // once asserted, the reset stays asserted for MINIMUM edges
  always_comb begin
    if (low_edges != 5'd0 && low_edges < 5'(MINIMUM)) begin
      assume (!reset_n);
    end
  end

endmodule
