// Hann window: product in two stages, rounding in the third
module ofdr_lane_window (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_slot,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [14:0]        in_coefficient,

  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_slot,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // value * coefficient / 2^14, half to even, saturated
  function automatic logic signed [15:0] round_product(input logic signed [30:0] product);
    logic signed [16:0] quotient;
    logic               round_up;
    logic signed [17:0] rounded;
    quotient = product[30:14];
    round_up = product[13] && (|product[12:0] || quotient[0]);
    rounded = 18'(quotient) + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Partial products of the coefficient's two bytes
  logic signed [23:0] re_high;
  logic signed [24:0] re_low;
  logic signed [23:0] im_high;
  logic signed [24:0] im_low;

  always_ff @(posedge clk) begin
    re_high <= in_re * $signed({1'b0, in_coefficient[14:8]});
    re_low <= in_re * $signed({1'b0, in_coefficient[7:0]});
    im_high <= in_im * $signed({1'b0, in_coefficient[14:8]});
    im_low <= in_im * $signed({1'b0, in_coefficient[7:0]});
  end

  // Sums
  logic signed [30:0] re_product;
  logic signed [30:0] im_product;

  always_ff @(posedge clk) begin
    re_product <= (31'(re_high) <<< 8) + 31'(re_low);
    im_product <= (31'(im_high) <<< 8) + 31'(im_low);
  end

  // Rounding
  always_ff @(posedge clk) begin
    out_re <= round_product(re_product);
    out_im <= round_product(im_product);
  end

  // Tags
  logic [1:0] valid_delay;
  logic [1:0] first_delay;
  logic [1:0] slot_delay [2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[0], in_valid};
      first_delay <= {first_delay[0], in_first};
      out_valid <= valid_delay[1];
      out_first <= first_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= in_slot;
    slot_delay[1] <= slot_delay[0];
    out_slot <= slot_delay[1];
  end

endmodule
