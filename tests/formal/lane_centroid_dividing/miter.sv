// Centroid of lane 0 against its copy whose dividing flag has no reset
module miter (
  input logic               clk,
  input logic               reset_n,
  input logic               capture_valid,
  input logic [18:0]        capture_sum,
  input logic signed [19:0] capture_weighted,
  input logic [4:0]         capture_index,
  input logic [15:0]        capture_peak,
  input logic [1:0]         capture_slot
);

`ifdef SHORT_RESET
  localparam int RESET_EDGES = 1;
`else
  localparam int RESET_EDGES = 16;
`endif

  logic        original_valid;
  logic [14:0] original_position;
  logic        original_zero;
  logic [4:0]  original_index;
  logic [15:0] original_peak;
  logic [1:0]  original_slot;
  logic        mutant_valid;
  logic [14:0] mutant_position;
  logic        mutant_zero;
  logic [4:0]  mutant_index;
  logic [15:0] mutant_peak;
  logic [1:0]  mutant_slot;

  ofdr_lane_centroid original (
    .clk              (clk),
    .reset_n          (reset_n),
    .capture_valid    (capture_valid),
    .capture_sum      (capture_sum),
    .capture_weighted (capture_weighted),
    .capture_index    (capture_index),
    .capture_peak     (capture_peak),
    .capture_slot     (capture_slot),
    .result_valid     (original_valid),
    .result_position  (original_position),
    .result_zero      (original_zero),
    .result_index     (original_index),
    .result_peak      (original_peak),
    .result_slot      (original_slot)
  );

  ofdr_lane_centroid_mutant mutant (
    .clk              (clk),
    .reset_n          (reset_n),
    .capture_valid    (capture_valid),
    .capture_sum      (capture_sum),
    .capture_weighted (capture_weighted),
    .capture_index    (capture_index),
    .capture_peak     (capture_peak),
    .capture_slot     (capture_slot),
    .result_valid     (mutant_valid),
    .result_position  (mutant_position),
    .result_zero      (mutant_zero),
    .result_index     (mutant_index),
    .result_peak      (mutant_peak),
    .result_slot      (mutant_slot)
  );

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(RESET_EDGES)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  // capture_valid is a register of the peak unit that the same reset
  // clears (task lemma)
`ifndef NO_INPUT_RULE
  always_comb begin
    if (!reset_n) begin
      assume (!capture_valid);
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
      assume (original.dividing == mutant.dividing);
      assume (original.step == mutant.step);
      assume (original.division_done == mutant.division_done);
      assume (original.remainder == mutant.remainder);
      assume (original.dividend_bits == mutant.dividend_bits);
      assume (original.quotient == mutant.quotient);
      assume (original.negative == mutant.negative);
      assume (original.zero == mutant.zero);
      assume (original.result_valid == mutant.result_valid);
      assume (original.round_up == mutant.round_up);
      assume (original.rounded_quotient == mutant.rounded_quotient);
    end
  end

  // Invariants for the induction. The mutant's dividing flag may still be set
  // at the first edge of a reset, and the division registers that it then
  // shifts are reloaded by the next capture before they are read. These are
  // left out where a failing task must fail on an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (original.step == mutant.step);
    assert (original.division_done == mutant.division_done);
    assert (original.negative == mutant.negative);
    assert (original.zero == mutant.zero);
    assert (original.round_up == mutant.round_up);
    assert (original.rounded_quotient == mutant.rounded_quotient);
    if (reset_n || u_reset_rule.low_edges != 5'd0) begin
      assert (original.dividing == mutant.dividing);
    end
    if (reset_n && (original.dividing || original.division_done)) begin
      assert (original.remainder == mutant.remainder);
      assert (original.dividend_bits == mutant.dividend_bits);
      assert (original.quotient == mutant.quotient);
    end
  end
`endif

  // every output at every edge
  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_position == mutant_position);
    assert (original_zero == mutant_zero);
    assert (original_index == mutant_index);
    assert (original_peak == mutant_peak);
    assert (original_slot == mutant_slot);
  end

endmodule
