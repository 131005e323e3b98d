// Checker: no table write or commit reaches a lane whose own commit is open
module ofdr_lane_commit_check (
  input logic clk,
  input logic reset_n,
  input logic table_write,
  input logic commit_request,
  input logic commit_busy,
  input logic commit_pending
);

  // The shadow table is read during the check and copied at the boundary,
  // so a commit stays open from the edge after its request (busy) until the
  // boundary that takes it (pending).
  always @(posedge clk) begin
    if (reset_n && table_write && commit_pending) begin
      $error("ASSERT lane_commit_open: %m saw a table write while its commit was pending");
    end
    if (reset_n && table_write && commit_busy) begin
      $error("ASSERT lane_commit_open: %m saw a table write while its commit was being checked");
    end
    if (reset_n && commit_request && commit_pending) begin
      $error("ASSERT lane_commit_open: %m saw a commit while its commit was pending");
    end
    if (reset_n && commit_request && commit_busy) begin
      $error("ASSERT lane_commit_open: %m saw a commit while its commit was being checked");
    end
  end

endmodule
