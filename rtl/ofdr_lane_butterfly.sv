// Single-delay-feedback butterfly stage of the gate inverse transform.
// In the first half of each block of 2 * SPAN samples the input fills the
// feedback delay while the delay's previous differences leave. In the
// second half the butterfly halves the sum and difference, sends the sum
// and stores the difference. The block counter restarts at each gate's
// first sample and runs on between gates, which flushes the delay.
module ofdr_lane_butterfly #(
  parameter int SPAN_LOG2 = 4,
  parameter bit ROTATE = 1'b0
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_slot,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_slot,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int SPAN = 1 << SPAN_LOG2;

  // (value) / 2, half to even, saturated
  function automatic logic signed [15:0] halve(input logic signed [17:0] value);
    logic signed [16:0] quotient;
    logic signed [17:0] rounded;
    quotient = value[17:1];
    rounded = 18'(quotient) + 18'(value[0] && quotient[0]);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end
    return rounded[15:0];
  endfunction

  // Block position
  logic [4:0] previous_position;
  logic [4:0] position;
  logic       second_half;
  logic       rotate;

  assign position = in_first ? 5'd0 : previous_position + 5'd1;
  assign second_half = position[SPAN_LOG2];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate = position[SPAN_LOG2] && position[SPAN_LOG2 + 1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_position <= '0;
    end else begin
      previous_position <= position;
    end
  end

  // Feedback delay
  logic signed [15:0] delay_re [SPAN];
  logic signed [15:0] delay_im [SPAN];
  logic signed [15:0] stored_re;
  logic signed [15:0] stored_im;

  assign stored_re = delay_re[SPAN - 1];
  assign stored_im = delay_im[SPAN - 1];

  // Butterfly, with +j on the lower operand where rotate is set
  logic signed [16:0] lower_re;
  logic signed [16:0] lower_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;

  assign lower_re = rotate ? -17'(in_im) : 17'(in_re);
  assign lower_im = rotate ? 17'(in_re) : 17'(in_im);
  assign sum_re = 18'(stored_re) + 18'(lower_re);
  assign sum_im = 18'(stored_im) + 18'(lower_im);
  assign difference_re = 18'(stored_re) - 18'(lower_re);
  assign difference_im = 18'(stored_im) - 18'(lower_im);

  always_ff @(posedge clk) begin
    if (second_half) begin
      delay_re[0] <= halve(difference_re);
      delay_im[0] <= halve(difference_im);
      out_re <= halve(sum_re);
      out_im <= halve(sum_im);
    end else begin
      delay_re[0] <= in_re;
      delay_im[0] <= in_im;
      out_re <= stored_re;
      out_im <= stored_im;
    end
    for (int tap = 1; tap < SPAN; tap++) begin
      delay_re[tap] <= delay_re[tap - 1];
      delay_im[tap] <= delay_im[tap - 1];
    end
  end

  // Tags follow the data through the delay and the output register
  logic [SPAN:0] valid_delay;
  logic [SPAN:0] first_delay;
  logic [1:0]    slot_delay [SPAN + 1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[SPAN - 1:0], in_valid};
      first_delay <= {first_delay[SPAN - 1:0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= in_slot;
    for (int tap = 1; tap <= SPAN; tap++) begin
      slot_delay[tap] <= slot_delay[tap - 1];
    end
  end

  assign out_valid = valid_delay[SPAN];
  assign out_first = first_delay[SPAN];
  assign out_slot = slot_delay[SPAN];

endmodule
