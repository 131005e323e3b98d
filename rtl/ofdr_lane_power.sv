// Power re^2 + im^2, shifted down half to even and saturated to 16 bits
module ofdr_lane_power (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_slot,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [4:0]         in_shift,

  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_slot,
  output logic [15:0]        out_power
);

  // Partial products of the squares
  logic signed [23:0] re_high;
  logic signed [24:0] re_low;
  logic signed [23:0] im_high;
  logic signed [24:0] im_low;
  logic [4:0]         product_shift;

  always_ff @(posedge clk) begin
    re_high <= in_re * $signed(in_re[15:8]);
    re_low <= in_re * $signed({1'b0, in_re[7:0]});
    im_high <= in_im * $signed(in_im[15:8]);
    im_low <= in_im * $signed({1'b0, in_im[7:0]});
    product_shift <= in_shift;
  end

  // Sum, at most 2^31
  logic [31:0] magnitude;
  logic [4:0]  magnitude_shift;

  always_ff @(posedge clk) begin
    magnitude <= 32'((33'(re_high) <<< 8) + 33'(re_low) + (33'(im_high) <<< 8) + 33'(im_low));
    magnitude_shift <= product_shift;
  end

  // Shift with guard and sticky bits
  logic [31:0] kept_mask;
  logic [31:0] shifted;
  logic        guard;
  logic        sticky;
  logic [15:0] quotient;
  logic        quotient_large;
  logic        round_up;

  assign kept_mask = (32'd1 << magnitude_shift) - 32'd1;
  assign shifted = magnitude >> magnitude_shift;
  assign guard = |(magnitude & (kept_mask ^ (kept_mask >> 1)));
  assign sticky = |(magnitude & (kept_mask >> 1));

  always_ff @(posedge clk) begin
    quotient <= shifted[15:0];
    quotient_large <= |shifted[31:16];
    round_up <= guard && (sticky || shifted[0]);
  end

  // Rounding and saturation
  logic [16:0] rounded;

  assign rounded = {1'b0, quotient} + 17'(round_up);

  always_ff @(posedge clk) begin
    if (quotient_large || rounded[16]) begin
      out_power <= 16'hffff;
    end else begin
      out_power <= rounded[15:0];
    end
  end

  // Tags
  logic [2:0] valid_delay;
  logic [2:0] first_delay;
  logic [1:0] slot_delay [3];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
      first_delay <= {first_delay[1:0], in_first};
      out_valid <= valid_delay[2];
      out_first <= first_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= in_slot;
    slot_delay[1] <= slot_delay[0];
    slot_delay[2] <= slot_delay[1];
    out_slot <= slot_delay[2];
  end

endmodule
