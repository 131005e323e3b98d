// Lane 0 against its copy whose pipeline clock runs whenever reset is off
module miter (
  input logic               clk,
  input logic               reset_n,

  input logic               bin_valid,
  input logic               bin_first,
  input logic [9:0]         bin_index,
  input logic signed [15:0] bin_re,
  input logic signed [15:0] bin_im,
  input logic [7:0]         bin_sweep,
  input logic               result_ready,

  input logic               table_write,
  input logic [4:0]         table_entry,
  input logic               table_enable,
  input logic [9:0]         table_start,
  input logic               commit_request,
  input logic               freeze,
  input logic [4:0]         power_shift,
  input logic               spectrum_read,
  input logic [8:0]         spectrum_address
);

  // Both copies run in functional mode. With scan_en high every gate is
  // open in both, so scan shift cannot tell them apart.
  logic scan_en;

  assign scan_en = 1'b0;

  // copies
  logic        original_result_valid;
  logic [63:0] original_result_word;
  logic        original_frozen_valid;
  logic        original_frozen;
  logic [7:0]  original_frozen_sweep;
  logic [10:0] original_table_read_data;
  logic        original_commit_busy;
  logic        original_commit_pending;
  logic [31:0] original_reject_mask;
  logic        original_boundary_frozen;
  logic [31:0] original_spectrum_data;
  logic        original_spectrum_done;
  logic        mutant_result_valid;
  logic [63:0] mutant_result_word;
  logic        mutant_frozen_valid;
  logic        mutant_frozen;
  logic [7:0]  mutant_frozen_sweep;
  logic [10:0] mutant_table_read_data;
  logic        mutant_commit_busy;
  logic        mutant_commit_pending;
  logic [31:0] mutant_reject_mask;
  logic        mutant_boundary_frozen;
  logic [31:0] mutant_spectrum_data;
  logic        mutant_spectrum_done;

  ofdr_lane #(.LANE(0)) original (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_index        (bin_index),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .bin_sweep        (bin_sweep),
    .result_valid     (original_result_valid),
    .result_word      (original_result_word),
    .result_ready     (result_ready),
    .frozen_valid     (original_frozen_valid),
    .frozen           (original_frozen),
    .frozen_sweep     (original_frozen_sweep),
    .table_write      (table_write),
    .table_entry      (table_entry),
    .table_enable     (table_enable),
    .table_start      (table_start),
    .table_read_data  (original_table_read_data),
    .commit_request   (commit_request),
    .commit_busy      (original_commit_busy),
    .commit_pending   (original_commit_pending),
    .reject_mask      (original_reject_mask),
    .freeze           (freeze),
    .power_shift      (power_shift),
    .boundary_frozen  (original_boundary_frozen),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_data    (original_spectrum_data),
    .spectrum_done    (original_spectrum_done)
  );

  ofdr_lane_mutant #(.LANE(0)) mutant (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_index        (bin_index),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .bin_sweep        (bin_sweep),
    .result_valid     (mutant_result_valid),
    .result_word      (mutant_result_word),
    .result_ready     (result_ready),
    .frozen_valid     (mutant_frozen_valid),
    .frozen           (mutant_frozen),
    .frozen_sweep     (mutant_frozen_sweep),
    .table_write      (table_write),
    .table_entry      (table_entry),
    .table_enable     (table_enable),
    .table_start      (table_start),
    .table_read_data  (mutant_table_read_data),
    .commit_request   (commit_request),
    .commit_busy      (mutant_commit_busy),
    .commit_pending   (mutant_commit_pending),
    .reject_mask      (mutant_reject_mask),
    .freeze           (freeze),
    .power_shift      (power_shift),
    .boundary_frozen  (mutant_boundary_frozen),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_data    (mutant_spectrum_data),
    .spectrum_done    (mutant_spectrum_done)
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
  end

  // The lane's own rules, taken from its assertions, which the testbench
  // checks in every run: at most four gates in flight, and a free queue
  // word whenever a result arrives. The first follows from the commit
  // check and the bin order, the second from the results unit's arbiter.
  always_comb begin
    if (original.hit && original.gates_in_flight == 3'd4) begin
      assume (original.centroid_valid);
    end
    if (original.centroid_valid && original.queue_count == 2'd2) begin
      assume (result_ready);
    end
  end

  // output compare
  always_comb begin
    assert (original_result_valid == mutant_result_valid);
`ifndef CONTROL_ONLY
    assert (original_result_word == mutant_result_word);
`endif
    assert (original_frozen_valid == mutant_frozen_valid);
    assert (original_frozen == mutant_frozen);
    assert (original_frozen_sweep == mutant_frozen_sweep);
    assert (original_table_read_data == mutant_table_read_data);
    assert (original_commit_busy == mutant_commit_busy);
    assert (original_commit_pending == mutant_commit_pending);
    assert (original_reject_mask == mutant_reject_mask);
    assert (original_boundary_frozen == mutant_boundary_frozen);
    assert (original_spectrum_done == mutant_spectrum_done);
  end

  // The memory is left out, and its pins are compared wherever the macro
  // takes them.
  always_comb begin
    assert (original.write_enable == mutant.write_enable);
    assert (original.read_enable == mutant.read_enable);
`ifdef EVERY_EDGE
    assert (original.write_address == mutant.write_address);
`endif
`ifndef CONTROL_ONLY
    if (original.write_enable) begin
      assert (original.write_address == mutant.write_address);
      assert (original.write_data == mutant.write_data);
      assert (original.write_mask == mutant.write_mask);
    end
    if (original.read_enable) begin
      assert (original.read_address == mutant.read_address);
    end
`endif
  end

endmodule
