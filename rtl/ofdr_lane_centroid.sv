// Five-bin centroid: a divider that makes one quotient bit an edge, then the
// rounded peak position in Q5.10. Gates are at least 32 edges apart, so a
// single divider serves every gate of the lane, and the captured sums stay
// in place until it is done. The quotient needs 12 bits because the
// weighted sum is at most twice the sum of the powers.
module ofdr_lane_centroid (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               capture_valid,
  input  logic [18:0]        capture_sum,
  input  logic signed [19:0] capture_weighted,
  input  logic [4:0]         capture_index,
  input  logic [15:0]        capture_peak,
  input  logic [1:0]         capture_slot,

  output logic               result_valid,
  output logic [14:0]        result_position,
  output logic               result_zero,
  output logic [4:0]         result_index,
  output logic [15:0]        result_peak,
  output logic [1:0]         result_slot
);

  // Restoring division of |weighted| * 2^10 by the sum. The partial
  // remainder starts at |weighted| / 4 and takes in the two low bits of
  // |weighted| and then ten zeros, one bit an edge.
  logic [17:0] magnitude;
  logic        negative;
  logic        zero;
  logic        dividing;
  logic [3:0]  step;
  logic [19:0] remainder;
  logic [1:0]  dividend_bits;
  logic [11:0] quotient;
  logic [20:0] shifted;
  logic [20:0] trial;
  logic        division_done;

  assign magnitude = 18'(capture_weighted[19] ? -capture_weighted : capture_weighted);
  assign shifted = {remainder, dividend_bits[1]};
  assign trial = shifted - 21'(capture_sum);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dividing <= 1'b0;
      step <= '0;
      division_done <= 1'b0;
    end else begin
      division_done <= 1'b0;
      if (capture_valid) begin
        dividing <= 1'b1;
        step <= 4'd11;
      end else if (dividing) begin
        step <= step - 4'd1;
        if (step == 4'd0) begin
          dividing <= 1'b0;
          division_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      remainder <= 20'(magnitude >> 2);
      dividend_bits <= magnitude[1:0];
      quotient <= '0;
      negative <= capture_weighted[19];
      zero <= capture_sum == 19'd0;
    end else if (dividing) begin
      if (!trial[20]) begin
        remainder <= trial[19:0];
      end else begin
        remainder <= shifted[19:0];
      end
      quotient <= {quotient[10:0], !trial[20]};
      dividend_bits <= {dividend_bits[0], 1'b0};
    end
  end

  // Round half to even
  logic [20:0] excess;
  logic        round_up;
  logic [11:0] rounded_quotient;

  assign excess = {remainder, 1'b0} - 21'(capture_sum);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= division_done;
    end
  end

  always_ff @(posedge clk) begin
    if (division_done) begin
      round_up <= !excess[20] && (excess != 21'd0 || quotient[0]);
      rounded_quotient <= quotient;
    end
  end

  // Position (index << 10) + offset, modulo 32 bins. A negative offset
  // -(q + up) is added as ~q + !up.
  logic [14:0] base;
  logic [14:0] offset_term;
  logic [14:0] offset_carry;

  assign base = {capture_index, 10'd0};
  assign offset_term = negative ? ~15'(rounded_quotient) : 15'(rounded_quotient);
  assign offset_carry = 15'(negative ? !round_up : round_up);
  assign result_position = zero ? base : base + offset_term + offset_carry;
  assign result_zero = zero;
  assign result_index = capture_index;
  assign result_peak = capture_peak;
  assign result_slot = capture_slot;

endmodule
