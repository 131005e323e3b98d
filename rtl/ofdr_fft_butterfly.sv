// Radix-2 butterfly with halving, optional -j on the bottom operand
module ofdr_fft_butterfly (
  input  logic signed [15:0] top_re,
  input  logic signed [15:0] top_im,
  input  logic signed [15:0] bottom_re,
  input  logic signed [15:0] bottom_im,
  input  logic               rotate,
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im,
  output logic signed [15:0] difference_re,
  output logic signed [15:0] difference_im
);

  // (top +- operand) / 2, ties to even, saturated. Halving v with ties to
  // even equals (v + v[1]) >> 1, and v[1] comes from the two low bits alone,
  // so the rounding rides on the carry-in of the one wide adder. Only +32768
  // can leave the range.
  function automatic logic signed [15:0] halve(input logic signed [15:0] top,
                                               input logic signed [15:0] operand,
                                               input logic               subtract);
    logic               round_up;
    logic signed [17:0] wide;
    logic signed [16:0] quotient;
    if (subtract) begin
      round_up = 1'(2'(top[1:0] - operand[1:0]) >> 1);
      wide = 18'(top) - 18'(operand) + 18'(round_up);
    end else begin
      round_up = 1'(2'(top[1:0] + operand[1:0]) >> 1);
      wide = 18'(top) + 18'(operand) + 18'(round_up);
    end
    quotient = 17'(wide >>> 1);
    if (quotient > 17'sd32767) begin
      return 16'sh7fff;
    end
    return quotient[15:0];
  endfunction

  // -j * (re, im) = (im, -re), taken exactly by swapping the operand and
  // turning the imaginary add into a subtract
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;

  assign operand_re = rotate ? bottom_im : bottom_re;
  assign operand_im = rotate ? bottom_re : bottom_im;

  assign sum_re = halve(top_re, operand_re, 1'b0);
  assign difference_re = halve(top_re, operand_re, 1'b1);
  assign sum_im = halve(top_im, operand_im, rotate);
  assign difference_im = halve(top_im, operand_im, !rotate);

endmodule
