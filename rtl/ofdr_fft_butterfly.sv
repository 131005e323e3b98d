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

  // Divide by two, round half to even, saturate. Only +32768 can leave the
  // range, and it comes from an odd quotient of 32767 with a half remainder.
  function automatic logic signed [15:0] halve(input logic signed [16:0] value);
    logic signed [15:0] quotient;
    quotient = value[16:1];
    if (value[0] && quotient[0] && quotient != 16'sh7fff) begin
      return quotient + 16'sd1;
    end
    return quotient;
  endfunction

  // -j * (re, im) = (im, -re), taken exactly by swapping the operand and
  // turning the imaginary add into a subtract
  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic signed [16:0] wide_sum_re;
  logic signed [16:0] wide_sum_im;
  logic signed [16:0] wide_difference_re;
  logic signed [16:0] wide_difference_im;

  assign operand_re = rotate ? 17'(bottom_im) : 17'(bottom_re);
  assign operand_im = rotate ? 17'(bottom_re) : 17'(bottom_im);

  assign wide_sum_re = 17'(top_re) + operand_re;
  assign wide_difference_re = 17'(top_re) - operand_re;
  assign wide_sum_im = rotate ? 17'(top_im) - operand_im : 17'(top_im) + operand_im;
  assign wide_difference_im = rotate ? 17'(top_im) + operand_im : 17'(top_im) - operand_im;

  assign sum_re = halve(wide_sum_re);
  assign sum_im = halve(wide_sum_im);
  assign difference_re = halve(wide_difference_re);
  assign difference_im = halve(wide_difference_im);

endmodule
