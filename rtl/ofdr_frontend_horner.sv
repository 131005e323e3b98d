// One Horner step of the Farrow filter: round(value * mu / 2^15) + addend
module ofdr_frontend_horner #(
  parameter int VALUE_WIDTH  = 19,
  parameter int ADDEND_WIDTH = 18,
  parameter int RESULT_WIDTH = 19,
  parameter bit SATURATE     = 1'b0
) (
  input  logic                           clk,
  input  logic signed [VALUE_WIDTH-1:0]  value,
  input  logic        [14:0]             fraction,
  input  logic signed [ADDEND_WIDTH-1:0] addend,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int PRODUCT_WIDTH = VALUE_WIDTH + 15;
  localparam int SUM_WIDTH = VALUE_WIDTH + 1;

  // partial products
  logic signed [VALUE_WIDTH+7:0] product_high;
  logic signed [VALUE_WIDTH+8:0] product_low;

  always_ff @(posedge clk) begin
    product_high <= value * $signed({1'b0, fraction[14:8]});
    product_low <= value * $signed({1'b0, fraction[7:0]});
  end

  // product
  logic signed [PRODUCT_WIDTH-1:0] product;

  always_ff @(posedge clk) begin
    product <= (PRODUCT_WIDTH'(product_high) <<< 8) + PRODUCT_WIDTH'(product_low);
  end

  // round half to even and add, saturating the last step only
  logic signed [SUM_WIDTH-1:0] quotient;
  logic        [14:0]          remainder;
  logic                        round_up;
  logic signed [SUM_WIDTH:0]   sum;

  assign quotient = SUM_WIDTH'(product >>> 15);
  assign remainder = product[14:0];
  assign round_up = remainder[14] && (remainder[13:0] != 14'd0 || quotient[0]);
  assign sum = (SUM_WIDTH + 1)'(quotient) + (SUM_WIDTH + 1)'(addend) + (SUM_WIDTH + 1)'(round_up);

  localparam logic signed [SUM_WIDTH:0] HIGHEST = (SUM_WIDTH + 1)'(2 ** (RESULT_WIDTH - 1) - 1);
  localparam logic signed [SUM_WIDTH:0] LOWEST = -(SUM_WIDTH + 1)'(2 ** (RESULT_WIDTH - 1));

  always_ff @(posedge clk) begin
    if (SATURATE && sum > HIGHEST) begin
      result <= HIGHEST[RESULT_WIDTH-1:0];
    end else if (SATURATE && sum < LOWEST) begin
      result <= LOWEST[RESULT_WIDTH-1:0];
    end else begin
      result <= sum[RESULT_WIDTH-1:0];
    end
  end

endmodule
