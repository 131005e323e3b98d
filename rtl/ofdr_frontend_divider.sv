// Crossing offset mu = numerator * 2^15 / magnitude, restoring division, two bits a stage
module ofdr_frontend_divider (
  input  logic        clk,
  input  logic [14:0] numerator,
  input  logic [15:0] magnitude,
  output logic [14:0] fraction
);

  // one restoring step: remainder < magnitude on entry and on exit
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] doubled;
    logic [16:0] difference;
    doubled = {remainder, 1'b0};
    difference = doubled - {1'b0, divisor};
    if (difference[16]) begin
      return {1'b0, doubled[15:0]};
    end
    return {1'b1, difference[15:0]};
  endfunction

  logic        zero      [0:6];
  logic        saturate  [0:6];
  logic [15:0] divisor   [0:6];
  logic [15:0] remainder [0:6];
  logic [14:0] quotient  [0:6];

  // stage 0: quotient bit 14, and the cases that bypass the division
  logic [16:0] entry_step;

  assign entry_step = divide_step({1'b0, numerator}, magnitude);

  always_ff @(posedge clk) begin
    zero[0] <= magnitude == 16'd0;
    saturate[0] <= {1'b0, numerator} >= magnitude;
    divisor[0] <= magnitude;
    remainder[0] <= entry_step[15:0];
    quotient[0] <= {entry_step[16], 14'd0};
  end

  // stages 1 to 7: quotient bits 13 to 0
  logic [16:0] upper [1:7];
  logic [16:0] lower [1:7];

  for (genvar s = 1; s <= 7; s++) begin : g_step
    assign upper[s] = divide_step(remainder[s-1], divisor[s-1]);
    assign lower[s] = divide_step(upper[s][15:0], divisor[s-1]);
  end

  for (genvar s = 1; s <= 6; s++) begin : g_stage
    localparam int HIGH = 15 - 2 * s;

    always_ff @(posedge clk) begin
      zero[s] <= zero[s-1];
      saturate[s] <= saturate[s-1];
      divisor[s] <= divisor[s-1];
      remainder[s] <= lower[s][15:0];
      quotient[s] <= quotient[s-1] | (15'(upper[s][16]) << HIGH) | (15'(lower[s][16]) << (HIGH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (zero[6]) begin
      fraction <= 15'd0;
    end else if (saturate[6]) begin
      fraction <= 15'h7fff;
    end else begin
      fraction <= {quotient[6][14:2], upper[7][16], lower[7][16]};
    end
  end

endmodule
