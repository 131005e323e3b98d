// Radix-2 single-delay-feedback stage of the forward transform.
// In the first half of every block of 2*SPAN samples the input goes into the
// feedback delay while the delay sends out the differences of the block
// before. In the second half the butterfly pairs the delayed sample with the
// incoming one, the sum leaves at once and the difference goes into the delay.
// Outside a record the stage stays in the first-half state, so the last
// differences drain and the next record may start at any edge.
module ofdr_fft_stage #(
  parameter int SPAN_BITS = 1,
  parameter bit ROTATE = 1'b0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               in_first_next,
  input  logic [7:0]         in_sweep,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               out_first_next,
  output logic [7:0]         out_sweep,
  output logic [31:0]        delay_write,
  input  logic [31:0]        delay_read
);

  localparam int SPAN = 1 << SPAN_BITS;

  // Position of the incoming sample in its record. The first-sample token
  // comes one edge ahead of the sample, so the butterfly controls are
  // registers and the token stays out of the butterfly path.
  logic [9:0] position;
  logic       running;
  logic [9:0] position_next;
  logic       running_next;
  logic       second_half;
  logic       rotate;

  assign position_next = in_first_next ? 10'd0 : position + 10'd1;
  assign running_next = in_first_next | (running & (position != 10'd1023));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
      running <= 1'b0;
      second_half <= 1'b0;
      rotate <= 1'b0;
      out_first_next <= 1'b0;
    end else begin
      position <= position_next;
      running <= running_next;
      second_half <= running_next & position_next[SPAN_BITS];
      rotate <= ROTATE & running_next & position_next[SPAN_BITS] & position_next[SPAN_BITS - 1];
      out_first_next <= running_next & (position_next == 10'(SPAN));
    end
  end

  // butterfly
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  assign top_re = delay_read[15:0];
  assign top_im = delay_read[31:16];

  ofdr_fft_butterfly u_butterfly (
    .top_re        (top_re),
    .top_im        (top_im),
    .bottom_re     (in_re),
    .bottom_im     (in_im),
    .rotate        (rotate),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  // Butterfly register. It is the first register of the feedback loop, and
  // for a memory stage it drives the write data pins.
  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= sum_re;
      out_im <= sum_im;
      delay_write <= {difference_im, difference_re};
    end else begin
      out_re <= top_re;
      out_im <= top_im;
      delay_write <= {in_im, in_re};
    end
  end

  always_ff @(posedge clk) begin
    if (in_first_next) begin
      out_sweep <= in_sweep;
    end
  end

endmodule
