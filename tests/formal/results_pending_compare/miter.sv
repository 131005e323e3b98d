// Result stream unit against its copy in which the compare of pending entry
// 2 with lane 1's frozen report takes bit 5 of the entry's sweep as 1
module miter
  import ofdr_pkg::*;
(
  input logic             clk,
  input logic             reset_n,
  input logic             commit_valid,
  input logic [7:0]       commit_sweep,
  input logic [10:0]      commit_count,
  input logic [3:0]       commit_rdrop,
  input logic [11:0]      commit_pdrop,
  input logic [11:0]      commit_pskip,
  input logic [3:0]       result_valid,
  input logic [3:0][63:0] result_word,
  input logic [3:0]       frozen_valid,
  input logic [3:0]       frozen,
  input logic [3:0][7:0]  frozen_sweep
);

  logic [3:0]  original_ready;
  logic        original_valid;
  logic [63:0] original_data;
  logic [3:0]  mutant_ready;
  logic        mutant_valid;
  logic [63:0] mutant_data;

  ofdr_results original (
    .clk          (clk),
    .reset_n      (reset_n),
    .commit_valid (commit_valid),
    .commit_sweep (commit_sweep),
    .commit_count (commit_count),
    .commit_rdrop (commit_rdrop),
    .commit_pdrop (commit_pdrop),
    .commit_pskip (commit_pskip),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_ready (original_ready),
    .frozen_valid (frozen_valid),
    .frozen       (frozen),
    .frozen_sweep (frozen_sweep),
    .res_valid    (original_valid),
    .res_data     (original_data)
  );

  ofdr_results_mutant mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .commit_valid (commit_valid),
    .commit_sweep (commit_sweep),
    .commit_count (commit_count),
    .commit_rdrop (commit_rdrop),
    .commit_pdrop (commit_pdrop),
    .commit_pskip (commit_pskip),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_ready (mutant_ready),
    .frozen_valid (frozen_valid),
    .frozen       (frozen),
    .frozen_sweep (frozen_sweep),
    .res_valid    (mutant_valid),
    .res_data     (mutant_data)
  );

  // Ages count edges since a commit_valid, from 1 at the edge after it. A
  // commit's entry is pending from age 1 to age PENDING_LAST, at which its
  // trailer is due.
  localparam int SPACING = 1024;
  localparam int PENDING_LAST = LATENCY - 2;

  // A lane reports the frozen bit of a sweep at its boundary (BIN0_DELAY
  // after the commit). Any report delay in this window is allowed.
  localparam int REPORT_FIRST = 1024;
  localparam int REPORT_LAST = 2047;

  // last three accepted commits, newest in place 0
  logic [2:0]  present;
  logic [11:0] age [3];
  logic [7:0]  sweep [3];
  logic [7:0]  next_sweep;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      present <= '0;
      next_sweep <= '0;
      for (int k = 0; k < 3; k++) begin
        age[k] <= '0;
        sweep[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (age[k] != 12'hfff) begin
          age[k] <= age[k] + 12'd1;
        end
      end
      if (commit_valid) begin
        present <= {present[1:0], 1'b1};
        next_sweep <= next_sweep + 8'd1;
        age[0] <= 12'd1;
        sweep[0] <= commit_sweep;
        for (int k = 1; k < 3; k++) begin
          age[k] <= age[k - 1] == 12'hfff ? 12'hfff : age[k - 1] + 12'd1;
          sweep[k] <= sweep[k - 1];
        end
      end
    end
  end

  function automatic logic reported(input logic [7:0] number, input int first, input int last);
    logic found;
    found = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (present[k] && age[k] >= 12'(first) && age[k] <= 12'(last) && sweep[k] == number) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(16)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  always_comb begin
    // the units ahead of this one share its reset
    if (!reset_n) begin
      assume (!commit_valid);
      assume (frozen_valid == 4'd0);
    end

    // accepted commits at least 1,024 edges apart, numbered from 0
    if (commit_valid) begin
      assume (commit_sweep == next_sweep);
      assume (!present[0] || age[0] >= 12'(SPACING));
    end

    // a frozen report names a sweep committed within the window
    for (int lane = 0; lane < 4; lane++) begin
      if (frozen_valid[lane]) begin
        assume (reported(frozen_sweep[lane], REPORT_FIRST, REPORT_LAST));
      end
    end
  end

  // same start state, in reset
  logic start;

  initial start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
`ifndef NO_START_RESET
      assume (!reset_n);
`endif
      assume (original.now == mutant.now);
      assume (original.frozen_valid_q == mutant.frozen_valid_q);
      assume (original.frozen_q == mutant.frozen_q);
      assume (original.frozen_sweep_q == mutant.frozen_sweep_q);
      assume (original.entry[0] == mutant.entry[0]);
      assume (original.entry[1] == mutant.entry[1]);
      assume (original.entry[2] == mutant.entry[2]);
      assume (original.pending_count == mutant.pending_count);
      assume (original.trailer_due == mutant.trailer_due);
      assume (original.slot_valid == mutant.slot_valid);
      assume (original.result_ready == mutant.result_ready);
      assume (original.slot_word == mutant.slot_word);
      assume (original.last_lane == mutant.last_lane);
      assume (original.res_valid == mutant.res_valid);
      assume (original.res_data == mutant.res_data);
    end
  end

  // Invariants for the induction: both copies hold the same state, and the
  // original's pending entries are the last commits of the history above.
  // They are left out where a failing task must fail on an output.
  logic [1:0] pending_expected;
  logic [1:0] oldest;

  always_comb begin
    pending_expected = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (present[k] && age[k] >= 12'd1 && age[k] <= 12'(PENDING_LAST)) begin
        pending_expected = pending_expected + 2'd1;
      end
    end
    oldest = pending_expected - 2'd1;
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (original.now == mutant.now);
    assert (original.frozen_valid_q == mutant.frozen_valid_q);
    assert (original.frozen_q == mutant.frozen_q);
    assert (original.frozen_sweep_q == mutant.frozen_sweep_q);
    assert (original.entry[0] == mutant.entry[0]);
    assert (original.entry[1] == mutant.entry[1]);
    assert (original.entry[2] == mutant.entry[2]);
    assert (original.pending_count == mutant.pending_count);
    assert (original.trailer_due == mutant.trailer_due);
    assert (original.slot_valid == mutant.slot_valid);
    assert (original.slot_word == mutant.slot_word);
    assert (original.last_lane == mutant.last_lane);

    // history
    assert (!present[1] || present[0]);
    assert (!present[2] || present[1]);
    assert (!present[0] || age[0] >= 12'd1);
    assert (!present[1] || age[1] == 12'hfff || 13'(age[1]) >= 13'(age[0]) + 13'(SPACING));
    assert (!present[2] || age[2] == 12'hfff || 13'(age[2]) >= 13'(age[1]) + 13'(SPACING));
    assert (next_sweep == (present[0] ? sweep[0] + 8'd1 : 8'd0));
    assert (!present[1] || sweep[1] == sweep[0] - 8'd1);
    assert (!present[2] || sweep[2] == sweep[1] - 8'd1);

    // pending entries, oldest first
    assert (original.pending_count == pending_expected);
    assert (original.trailer_due == (pending_expected != 2'd0 && age[oldest] == 12'(PENDING_LAST)));
    for (int index = 0; index < 3; index++) begin
      if (2'(index) < pending_expected) begin
        assert (original.entry[index].sweep == sweep[oldest - 2'(index)]);
        assert (original.entry[index].due == original.now + 12'(PENDING_LAST - 1) - age[oldest - 2'(index)]);
      end
    end

    // registered frozen reports
    for (int lane = 0; lane < 4; lane++) begin
      if (original.frozen_valid_q[lane]) begin
        assert (reported(original.frozen_sweep_q[lane], REPORT_FIRST + 1, REPORT_LAST + 1));
      end
    end
  end
`endif

  // A false claim that the induction must not prove: three commits are
  // pending in legal operation (task vacuity)
`ifdef NEVER_THREE_PENDING
  always_comb begin
    assert (original.pending_count != 2'd3);
  end
`endif

  // every output at every edge
  always_comb begin
    assert (original_ready == mutant_ready);
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
  end

endmodule
