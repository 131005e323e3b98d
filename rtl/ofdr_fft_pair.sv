// First radix-2 stage: butterfly of one buffer pair, sum then difference
module ofdr_fft_pair (
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [15:0] in_b_re,
  input  logic signed [15:0] in_b_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;

  ofdr_fft_butterfly u_butterfly (
    .top_re        (in_a_re),
    .top_im        (in_a_im),
    .bottom_re     (in_b_re),
    .bottom_im     (in_b_im),
    .rotate        (1'b0),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  // pairs come every second edge
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_re <= sum_re;
      out_im <= sum_im;
      held_re <= difference_re;
      held_im <= difference_im;
    end else begin
      out_re <= held_re;
      out_im <= held_im;
    end
  end

endmodule
