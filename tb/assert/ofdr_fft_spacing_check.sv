// Checker: accepted records reach the transform at least 1,024 edges apart
module ofdr_fft_spacing_check (
  input logic clk,
  input logic reset_n,
  input logic pair_valid,
  input logic pair_first
);

  localparam int RECORD_EDGES = 1024;

  logic        started;
  logic [10:0] distance;

  // Spacing starts again after a reset, because the first commit after a
  // reset is always accepted.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      distance <= '0;
    end else if (pair_valid && pair_first) begin
      if (started && distance < 11'(RECORD_EDGES)) begin
        $error("ASSERT record_spacing: %m took a record %0d edges after the previous one, fewer than %0d",
               distance, RECORD_EDGES);
      end
      started <= 1'b1;
      distance <= 11'd1;
    end else if (started && distance < 11'(RECORD_EDGES)) begin
      distance <= distance + 11'd1;
    end
  end

endmodule
