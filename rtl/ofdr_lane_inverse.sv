// 32-point radix-2^2 inverse transform, natural order in, bit-reversed out
module ofdr_lane_inverse (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_slot,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_slot,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic               valid [7];
  logic               first [7];
  logic [1:0]         slot [7];
  logic signed [15:0] re [7];
  logic signed [15:0] im [7];

  // First pair, spans 16 and 8
  ofdr_lane_butterfly #(.SPAN_LOG2(4), .ROTATE(1'b0)) u_span16 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (valid[0]),
    .out_first (first[0]),
    .out_slot  (slot[0]),
    .out_re    (re[0]),
    .out_im    (im[0])
  );

  ofdr_lane_butterfly #(.SPAN_LOG2(3), .ROTATE(1'b1)) u_span8 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (valid[0]),
    .in_first  (first[0]),
    .in_slot   (slot[0]),
    .in_re     (re[0]),
    .in_im     (im[0]),
    .out_valid (valid[1]),
    .out_first (first[1]),
    .out_slot  (slot[1]),
    .out_re    (re[1]),
    .out_im    (im[1])
  );

  ofdr_lane_twiddle #(.SPAN_LOG2(3), .SCALE_LOG2(0)) u_twiddle8 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (valid[1]),
    .in_first  (first[1]),
    .in_slot   (slot[1]),
    .in_re     (re[1]),
    .in_im     (im[1]),
    .out_valid (valid[2]),
    .out_first (first[2]),
    .out_slot  (slot[2]),
    .out_re    (re[2]),
    .out_im    (im[2])
  );

  // Second pair, spans 4 and 2
  ofdr_lane_butterfly #(.SPAN_LOG2(2), .ROTATE(1'b0)) u_span4 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (valid[2]),
    .in_first  (first[2]),
    .in_slot   (slot[2]),
    .in_re     (re[2]),
    .in_im     (im[2]),
    .out_valid (valid[3]),
    .out_first (first[3]),
    .out_slot  (slot[3]),
    .out_re    (re[3]),
    .out_im    (im[3])
  );

  ofdr_lane_butterfly #(.SPAN_LOG2(1), .ROTATE(1'b1)) u_span2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (valid[3]),
    .in_first  (first[3]),
    .in_slot   (slot[3]),
    .in_re     (re[3]),
    .in_im     (im[3]),
    .out_valid (valid[4]),
    .out_first (first[4]),
    .out_slot  (slot[4]),
    .out_re    (re[4]),
    .out_im    (im[4])
  );

  ofdr_lane_twiddle #(.SPAN_LOG2(1), .SCALE_LOG2(2)) u_twiddle2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (valid[4]),
    .in_first  (first[4]),
    .in_slot   (slot[4]),
    .in_re     (re[4]),
    .in_im     (im[4]),
    .out_valid (valid[5]),
    .out_first (first[5]),
    .out_slot  (slot[5]),
    .out_re    (re[5]),
    .out_im    (im[5])
  );

  // Last stage, span 1
  ofdr_lane_butterfly #(.SPAN_LOG2(0), .ROTATE(1'b0)) u_span1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (valid[5]),
    .in_first  (first[5]),
    .in_slot   (slot[5]),
    .in_re     (re[5]),
    .in_im     (im[5]),
    .out_valid (valid[6]),
    .out_first (first[6]),
    .out_slot  (slot[6]),
    .out_re    (re[6]),
    .out_im    (im[6])
  );

  assign out_valid = valid[6];
  assign out_first = first[6];
  assign out_slot = slot[6];
  assign out_re = re[6];
  assign out_im = im[6];

endmodule
