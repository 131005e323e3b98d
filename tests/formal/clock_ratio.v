// Clocks at their nominal ratio: clk toggles in every time step
// and hclk in every second one, at a free phase
module formal_clock_ratio (
  input  wire clk,
  input  wire hclk,
  output wire ok
);

  reg clk_before;
  reg hclk_before;
  reg hclk_held = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
    hclk_before <= hclk;
    hclk_held <= hclk == hclk_before;
    started <= 1'b1;
  end

  assign ok = !started || (clk != clk_before && (hclk != hclk_before) == hclk_held);

endmodule
