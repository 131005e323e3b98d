// Five-bin centroid: weighted sums, a divider that makes one quotient bit
// an edge, and the rounded peak position in Q5.10. Gates are at least 32
// edges apart, so a single divider serves every gate of the lane. The
// quotient needs 12 bits because the weighted sum is at most twice the sum
// of the powers.
module ofdr_lane_centroid (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        capture_valid,
  input  logic [15:0] capture_power [5],
  input  logic [4:0]  capture_index,
  input  logic [15:0] capture_peak,
  input  logic [1:0]  capture_slot,

  output logic        result_valid,
  output logic [14:0] result_position,
  output logic        result_zero,
  output logic [4:0]  result_index,
  output logic [15:0] result_peak,
  output logic [1:0]  result_slot
);

  // Sums
  logic               sums_valid;
  logic [18:0]        denominator;
  logic signed [19:0] numerator;
  logic [4:0]         peak_index;
  logic [15:0]        peak_power;
  logic [1:0]         peak_slot;

  always_ff @(posedge clk) begin
    denominator <= 19'(capture_power[0]) + 19'(capture_power[1]) + 19'(capture_power[2])
                 + 19'(capture_power[3]) + 19'(capture_power[4]);
    numerator <= (20'(capture_power[4]) <<< 1) + 20'(capture_power[3])
               - 20'(capture_power[1]) - (20'(capture_power[0]) <<< 1);
    if (capture_valid) begin
      peak_index <= capture_index;
      peak_power <= capture_peak;
      peak_slot <= capture_slot;
    end
  end

  // Magnitude and zero flag
  logic        operands_valid;
  logic [17:0] magnitude;
  logic        negative;
  logic        zero;
  logic [18:0] divisor;

  always_ff @(posedge clk) begin
    magnitude <= 18'(numerator[19] ? -numerator : numerator);
    negative <= numerator[19];
    zero <= denominator == 19'd0;
    divisor <= denominator;
  end

  // Restoring division of magnitude * 2^10 by the divisor. The partial
  // remainder starts at magnitude / 4 and takes in magnitude[1:0] and then
  // ten zeros, one bit an edge.
  logic        dividing;
  logic [3:0]  step;
  logic [19:0] remainder;
  logic [1:0]  dividend_bits;
  logic [11:0] quotient;
  logic [20:0] shifted;
  logic [20:0] trial;
  logic        division_done;

  assign shifted = {remainder, dividend_bits[1]};
  assign trial = shifted - 21'(divisor);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sums_valid <= 1'b0;
      operands_valid <= 1'b0;
      dividing <= 1'b0;
      step <= '0;
      division_done <= 1'b0;
    end else begin
      sums_valid <= capture_valid;
      operands_valid <= sums_valid;
      division_done <= 1'b0;
      if (operands_valid) begin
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
    if (operands_valid) begin
      remainder <= 20'(magnitude >> 2);
      dividend_bits <= magnitude[1:0];
      quotient <= '0;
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
  logic        rounding_valid;
  logic [20:0] excess;
  logic        round_up;
  logic [11:0] rounded_quotient;

  assign excess = {remainder, 1'b0} - 21'(divisor);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rounding_valid <= 1'b0;
    end else begin
      rounding_valid <= division_done;
    end
  end

  always_ff @(posedge clk) begin
    if (division_done) begin
      round_up <= !excess[20] && (excess != 21'd0 || quotient[0]);
      rounded_quotient <= quotient;
    end
  end

  // Position: (index << 10) + offset, modulo 32 bins. A negative offset
  // -(q + up) is added as ~q + !up.
  logic [14:0] base;
  logic [14:0] offset_term;
  logic [14:0] offset_carry;

  assign base = {peak_index, 10'd0};
  assign offset_term = negative ? ~15'(rounded_quotient) : 15'(rounded_quotient);
  assign offset_carry = 15'(negative ? !round_up : round_up);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= rounding_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rounding_valid) begin
      result_position <= zero ? base : base + offset_term + offset_carry;
      result_zero <= zero;
      result_index <= peak_index;
      result_peak <= peak_power;
      result_slot <= peak_slot;
    end
  end

endmodule
