// The span-2 butterfly of a lane holds out_first low while reset is asserted
module lemma (
  input logic               clk,
  input logic               reset_n,
  input logic               in_valid,
  input logic               in_first,
  input logic [1:0]         in_slot,
  input logic signed [15:0] in_re,
  input logic signed [15:0] in_im
);

  logic               out_valid;
  logic               out_first;
  logic [1:0]         out_slot;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  ofdr_lane_butterfly #(.SPAN_LOG2(1), .ROTATE(1'b1)) u_span2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_slot  (out_slot),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always_comb begin
    if (!reset_n) begin
      assert (!out_first);
    end
  end

endmodule
