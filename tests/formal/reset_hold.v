// Reset length rule for proofs with two free clocks: a reset that was
// asserted in the previous time step stays asserted until both clocks have
// risen clk_edges and hclk_edges times with it asserted
module formal_reset_hold (
  input  wire       clk,
  input  wire       hclk,
  input  wire       reset_n,
  input  wire [4:0] clk_edges,
  input  wire [4:0] hclk_edges,
  output wire       hold
);

  reg       clk_before;
  reg       hclk_before;
  reg       low_before = 1'b0;
  reg [4:0] clk_count = 5'd0;
  reg [4:0] hclk_count = 5'd0;

  always @($global_clock) begin
    clk_before <= clk;
    hclk_before <= hclk;
    low_before <= !reset_n;
    if (reset_n) begin
      clk_count <= 5'd0;
      hclk_count <= 5'd0;
    end else begin
      if (clk && !clk_before && clk_count != 5'd31) begin
        clk_count <= clk_count + 5'd1;
      end
      if (hclk && !hclk_before && hclk_count != 5'd31) begin
        hclk_count <= hclk_count + 5'd1;
      end
    end
  end

  assign hold = low_before && (clk_count < clk_edges || hclk_count < hclk_edges);

endmodule
