// Twiddle after the span-2 pair of a lane (u_twiddle2) against its copy
// whose first_delay has no reset
module miter (
  input logic               clk,
  input logic               reset_n,
  input logic               in_valid,
  input logic               in_first,
  input logic [1:0]         in_slot,
  input logic signed [15:0] in_re,
  input logic signed [15:0] in_im
);

  localparam int SPAN_LOG2 = 1;
  localparam int SCALE_LOG2 = 2;

`ifdef SHORT_RESET
  localparam int RESET_EDGES = 2;
`else
  localparam int RESET_EDGES = 16;
`endif

  logic               original_valid;
  logic               original_first;
  logic [1:0]         original_slot;
  logic signed [15:0] original_re;
  logic signed [15:0] original_im;
  logic               mutant_valid;
  logic               mutant_first;
  logic [1:0]         mutant_slot;
  logic signed [15:0] mutant_re;
  logic signed [15:0] mutant_im;

  ofdr_lane_twiddle #(.SPAN_LOG2(SPAN_LOG2), .SCALE_LOG2(SCALE_LOG2)) original (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (original_valid),
    .out_first (original_first),
    .out_slot  (original_slot),
    .out_re    (original_re),
    .out_im    (original_im)
  );

  ofdr_lane_twiddle_mutant #(.SPAN_LOG2(SPAN_LOG2), .SCALE_LOG2(SCALE_LOG2)) mutant (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (mutant_valid),
    .out_first (mutant_first),
    .out_slot  (mutant_slot),
    .out_re    (mutant_re),
    .out_im    (mutant_im)
  );

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(RESET_EDGES)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  // in_first is the span-2 butterfly's out_first, a register that the same
  // reset clears (task lemma)
`ifndef NO_INPUT_RULE
  always_comb begin
    if (!reset_n) begin
      assume (!in_first);
    end
  end
`endif

  // same start state
  logic start;

  initial start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (original.previous_position == mutant.previous_position);
      assume (original.data_re == mutant.data_re);
      assume (original.data_im == mutant.data_im);
      assume (original.weight_re == mutant.weight_re);
      assume (original.weight_im == mutant.weight_im);
      assume (original.re_re_high == mutant.re_re_high);
      assume (original.re_re_low == mutant.re_re_low);
      assume (original.im_im_high == mutant.im_im_high);
      assume (original.im_im_low == mutant.im_im_low);
      assume (original.re_im_high == mutant.re_im_high);
      assume (original.re_im_low == mutant.re_im_low);
      assume (original.im_re_high == mutant.im_re_high);
      assume (original.im_re_low == mutant.im_re_low);
      assume (original.product_re == mutant.product_re);
      assume (original.product_im == mutant.product_im);
      assume (original.out_re == mutant.out_re);
      assume (original.out_im == mutant.out_im);
      assume (original.valid_delay == mutant.valid_delay);
      assume (original.first_delay == mutant.first_delay);
      assume (original.out_valid == mutant.out_valid);
      assume (original.out_first == mutant.out_first);
      assume (original.slot_delay[0] == mutant.slot_delay[0]);
      assume (original.slot_delay[1] == mutant.slot_delay[1]);
      assume (original.slot_delay[2] == mutant.slot_delay[2]);
      assume (original.out_slot == mutant.out_slot);
    end
  end

  // Every other register matches at every edge, and first_delay from the
  // third edge of a reset on. These are the induction's invariants, left
  // out where a failing task must fail on an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (original.previous_position == mutant.previous_position);
    assert (original.data_re == mutant.data_re);
    assert (original.data_im == mutant.data_im);
    assert (original.weight_re == mutant.weight_re);
    assert (original.weight_im == mutant.weight_im);
    assert (original.re_re_high == mutant.re_re_high);
    assert (original.re_re_low == mutant.re_re_low);
    assert (original.im_im_high == mutant.im_im_high);
    assert (original.im_im_low == mutant.im_im_low);
    assert (original.re_im_high == mutant.re_im_high);
    assert (original.re_im_low == mutant.re_im_low);
    assert (original.im_re_high == mutant.im_re_high);
    assert (original.im_re_low == mutant.im_re_low);
    assert (original.product_re == mutant.product_re);
    assert (original.product_im == mutant.product_im);
    assert (original.valid_delay == mutant.valid_delay);
    assert (original.slot_delay[0] == mutant.slot_delay[0]);
    assert (original.slot_delay[1] == mutant.slot_delay[1]);
    assert (original.slot_delay[2] == mutant.slot_delay[2]);
    if (reset_n || u_reset_rule.low_edges >= 5'd3) begin
      assert (original.first_delay == mutant.first_delay);
    end
  end
`endif

  // every output at every edge
  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_first == mutant_first);
    assert (original_slot == mutant_slot);
    assert (original_re == mutant_re);
    assert (original_im == mutant_im);
  end

endmodule
