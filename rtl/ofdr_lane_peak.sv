// Gate power buffer, peak tracking and the centroid sums. Powers arrive in
// bit-reversed time order, so a tie goes to the lower time index rather
// than to the earlier arrival. In the edge after a gate's last power is
// written, the five powers around the peak are read from the buffer into
// their sum and weighted sum, and the next gate may overwrite the buffer
// from then on.
module ofdr_lane_peak (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        power_valid,
  input  logic        power_first,
  input  logic [1:0]  power_slot,
  input  logic [15:0] power_value,
  output logic [4:0]  power_time,

  output logic               capture_valid,
  output logic [18:0]        capture_sum,
  output logic signed [19:0] capture_weighted,
  output logic [4:0]  capture_index,
  output logic [15:0] capture_peak,
  output logic [1:0]  capture_slot
);

  // Stream position and time index
  logic [4:0] previous_position;
  logic [4:0] position;

  assign position = power_first ? 5'd0 : previous_position + 5'd1;
  assign power_time = {position[0], position[1], position[2], position[3], position[4]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_position <= '0;
    end else if (power_valid) begin
      previous_position <= position;
    end
  end

  // Buffer
  logic [15:0] buffer [32];

  always_ff @(posedge clk) begin
    if (power_valid) begin
      buffer[power_time] <= power_value;
    end
  end

  // First maximum, with the time indices of its four neighbours
  logic [15:0] best_power;
  logic [4:0]  best_index;
  logic [4:0]  best_neighbour [5];
  logic [1:0]  best_slot;
  logic        better;
  logic        last;

  assign better = power_value > best_power || (power_value == best_power && power_time < best_index);
  assign last = power_valid && position == 5'd31;

  always_ff @(posedge clk) begin
    if (power_valid && (power_first || better)) begin
      best_power <= power_value;
      best_index <= power_time;
      for (int offset = 0; offset < 5; offset++) begin
        best_neighbour[offset] <= power_time + 5'(offset) - 5'd2;
      end
    end
    if (power_valid && power_first) begin
      best_slot <= power_slot;
    end
  end

  // Sums of the five powers
  logic        capture_request;
  logic [15:0] neighbour [5];

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      neighbour[offset] = buffer[best_neighbour[offset]];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_request <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_request <= last;
      capture_valid <= capture_request;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_request) begin
      capture_sum <= 19'(neighbour[0]) + 19'(neighbour[1]) + 19'(neighbour[2])
                   + 19'(neighbour[3]) + 19'(neighbour[4]);
      capture_weighted <= (20'(neighbour[4]) <<< 1) + 20'(neighbour[3])
                        - 20'(neighbour[1]) - (20'(neighbour[0]) <<< 1);
      capture_index <= best_index;
      capture_peak <= best_power;
      capture_slot <= best_slot;
    end
  end

endmodule
