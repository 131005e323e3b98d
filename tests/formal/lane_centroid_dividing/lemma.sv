// The peak unit of a lane holds capture_valid low while reset is asserted
module lemma (
  input logic        clk,
  input logic        reset_n,
  input logic        power_valid,
  input logic        power_first,
  input logic [1:0]  power_slot,
  input logic [15:0] power_value
);

  logic [4:0]         power_time;
  logic               capture_valid;
  logic [18:0]        capture_sum;
  logic signed [19:0] capture_weighted;
  logic [4:0]         capture_index;
  logic [15:0]        capture_peak;
  logic [1:0]         capture_slot;

  ofdr_lane_peak u_peak (
    .clk              (clk),
    .reset_n          (reset_n),
    .power_valid      (power_valid),
    .power_first      (power_first),
    .power_slot       (power_slot),
    .power_value      (power_value),
    .power_time       (power_time),
    .capture_valid    (capture_valid),
    .capture_sum      (capture_sum),
    .capture_weighted (capture_weighted),
    .capture_index    (capture_index),
    .capture_peak     (capture_peak),
    .capture_slot     (capture_slot)
  );

  always_comb begin
    if (!reset_n) begin
      assert (!capture_valid);
    end
  end

endmodule
