// Checkers bound into the top, the transform and every lane instance

bind ofdr_fft ofdr_fft_spacing_check u_spacing_check (
  .clk        (clk),
  .reset_n    (reset_n),
  .pair_valid (pair_valid),
  .pair_first (pair_first)
);

bind ofdr_lane ofdr_lane_commit_check u_commit_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .table_write    (table_write),
  .commit_request (commit_request),
  .commit_busy    (commit_busy),
  .commit_pending (commit_pending)
);

bind ofdr ofdr_handover_check u_handover_check (
  .clk          (clk),
  .reset_n      (reset_n),
  .result_valid (result_valid),
  .result_ready (result_ready),
  .res_valid    (res_valid),
  .res_data     (res_data)
);

bind ofdr_lane ofdr_handshake_check #(
  .WIDTH         (64),
  .POINTER_WIDTH (1)
) u_result_handshake (
  .clk          (clk),
  .reset_n      (reset_n),
  .valid        (result_valid),
  .ready        (result_ready),
  .data         (result_word),
  .read_pointer (queue_read)
);
