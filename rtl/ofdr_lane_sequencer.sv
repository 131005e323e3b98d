// Gate sequencer: picks the 32 bins of each valid entry out of the bin stream
module ofdr_lane_sequencer (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               boundary,
  input  logic [31:0]        sweep_valid,
  input  logic [9:0]         committed_start [32],

  input  logic               bin_valid,
  input  logic [9:0]         bin_index,
  input  logic signed [15:0] bin_re,
  input  logic signed [15:0] bin_im,
  output logic               busy,

  output logic               hit,
  output logic [4:0]         hit_entry,
  output logic [9:0]         hit_start,
  output logic [1:0]         hit_slot,

  output logic               gate_valid,
  output logic               gate_first,
  output logic [1:0]         gate_slot,
  output logic signed [15:0] gate_re,
  output logic signed [15:0] gate_im,
  output logic [14:0]        gate_coefficient
);

  import ofdr_tables_pkg::HANN;

  // Two delay stages give the table lookup time after the boundary
  logic               first_valid;
  logic [9:0]         first_index;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic               second_valid;
  logic [9:0]         second_index;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= bin_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_index <= bin_index;
    first_re <= bin_re;
    first_im <= bin_im;
    second_index <= first_index;
    second_re <= first_re;
    second_im <= first_im;
  end

  assign busy = first_valid || second_valid;

  // Entries still to come in this sweep
  logic [31:0] remaining;
  logic [4:0]  lowest_entry;
  logic        next_found;
  logic [4:0]  next_entry;
  logic [9:0]  next_start;

  always_comb begin
    lowest_entry = '0;
    for (int entry = 31; entry >= 0; entry--) begin
      if (remaining[entry]) begin
        lowest_entry = 5'(entry);
      end
    end
  end

  assign hit = second_valid && next_found && second_index == next_start;
  assign hit_entry = next_entry;
  assign hit_start = next_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
      next_found <= 1'b0;
      next_entry <= '0;
      hit_slot <= '0;
    end else begin
      if (boundary) begin
        remaining <= sweep_valid;
      end else if (hit) begin
        remaining[next_entry] <= 1'b0;
      end
      next_found <= |remaining;
      next_entry <= lowest_entry;
      if (hit) begin
        hit_slot <= hit_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_start <= committed_start[lowest_entry];
  end

  // Gate stream with its position and window coefficient
  logic [4:0] gate_position;
  logic [4:0] position_next;

  assign position_next = hit ? 5'd0 : gate_position + 5'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_valid <= 1'b0;
      gate_first <= 1'b0;
      gate_position <= '0;
      gate_slot <= '0;
    end else begin
      gate_valid <= hit || (gate_valid && gate_position != 5'd31);
      gate_first <= hit;
      gate_position <= position_next;
      if (hit) begin
        gate_slot <= hit_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    gate_re <= second_re;
    gate_im <= second_im;
    gate_coefficient <= 15'(HANN[position_next]);
  end

endmodule
