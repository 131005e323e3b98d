// Gate table and sequencer of one lane: an entry left in a sweep never
// starts after bin 992
module lemma (
  input logic        clk,
  input logic        reset_n,
  input logic        pipeline_enable,
  input logic        boundary,
  input logic        freeze,
  input logic        bin_valid,
  input logic [9:0]  bin_index,
  input logic        table_write,
  input logic [4:0]  table_entry,
  input logic        table_enable,
  input logic [9:0]  table_start,
  input logic        commit_request
);

  localparam logic [9:0] LAST_START = 10'd992;

  logic        pipeline_clk;
  logic [10:0] table_read_data;
  logic        commit_busy;
  logic        commit_pending;
  logic [31:0] reject_mask;
  logic [31:0] table_valid;
  logic [9:0]  committed_start [32];
  logic        busy;
  logic        hit;
  logic [4:0]  hit_entry;
  logic [9:0]  hit_start;
  logic [1:0]  hit_slot;
  logic        gate_valid;
  logic        gate_first;
  logic [1:0]  gate_slot;
  logic signed [15:0] gate_re;
  logic signed [15:0] gate_im;
  logic [14:0] gate_coefficient;

  ofdr_clock_gate u_pipeline_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (pipeline_enable),
    .test_enable (1'b0),
    .gated_clk   (pipeline_clk)
  );

  ofdr_lane_table u_table (
    .clk             (clk),
    .reset_n         (reset_n),
    .table_write     (table_write),
    .table_entry     (table_entry),
    .table_enable    (table_enable),
    .table_start     (table_start),
    .table_read_data (table_read_data),
    .commit_request  (commit_request),
    .commit_busy     (commit_busy),
    .commit_pending  (commit_pending),
    .reject_mask     (reject_mask),
    .boundary        (boundary),
    .sweep_valid     (table_valid),
    .committed_start (committed_start)
  );

  ofdr_lane_sequencer u_sequencer (
    .clk              (pipeline_clk),
    .reset_n          (reset_n),
    .boundary         (boundary),
    .sweep_valid      (freeze ? 32'd0 : table_valid),
    .committed_start  (committed_start),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_re           (16'sd0),
    .bin_im           (16'sd0),
    .busy             (busy),
    .hit              (hit),
    .hit_entry        (hit_entry),
    .hit_start        (hit_start),
    .hit_slot         (hit_slot),
    .gate_valid       (gate_valid),
    .gate_first       (gate_first),
    .gate_slot        (gate_slot),
    .gate_re          (gate_re),
    .gate_im          (gate_im),
    .gate_coefficient (gate_coefficient)
  );

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(16)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_n);
    end
`ifndef NO_HOST_RULE
    // The bridge refuses GATE writes and COMMIT writes to a lane with a
    // commit pending, and serves nothing else while a check runs.
    if (commit_busy || commit_pending) begin
      assume (!table_write);
    end
    if (commit_pending) begin
      assume (!commit_request);
    end
`endif
    // A boundary is a valid bin in the lane's input register, which holds
    // the pipeline clock on at that edge.
    if (boundary) begin
      assume (pipeline_enable);
    end
  end

  // claims
  always_comb begin
    if (u_sequencer.next_found) begin
      assert (u_sequencer.next_start <= LAST_START);
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    always_comb begin
      if (u_sequencer.remaining[entry]) begin
        assert (committed_start[entry] <= LAST_START);
      end
      if (u_table.committed_valid[entry]) begin
        assert (committed_start[entry] <= LAST_START);
      end
      if (u_table.pending_valid[entry] && (commit_pending || (commit_busy && 5'(entry) < u_table.check_entry))) begin
        assert (u_table.shadow_start[entry] <= LAST_START);
      end
    end
  end

endmodule
