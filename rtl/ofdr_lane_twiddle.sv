// Twiddle rotation after a stage pair: lookup, two product stages, rounding
module ofdr_lane_twiddle #(
  parameter int SPAN_LOG2 = 3,
  parameter int SCALE_LOG2 = 0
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

  import ofdr_tables_pkg::INVERSE_TWIDDLE_RE;
  import ofdr_tables_pkg::INVERSE_TWIDDLE_IM;

  localparam int SPAN = 1 << SPAN_LOG2;

  // Exponent k1 * SIGMA[m] << SCALE_LOG2 at position p of the gate, where
  // the offset in the block of 4 * SPAN is m * SPAN + k1
  function automatic logic [4:0] exponent(input logic [4:0] position);
    logic [4:0] k1;
    logic [1:0] m;
    logic [4:0] sigma;
    k1 = position & 5'(SPAN - 1);
    m = 2'(position >> SPAN_LOG2);
    case (m)
      2'd0: sigma = 5'd0;
      2'd1: sigma = 5'd2;
      2'd2: sigma = 5'd1;
      default: sigma = 5'd3;
    endcase
    return 5'((k1 * sigma) << SCALE_LOG2);
  endfunction

  // value / 2^14, half to even, saturated
  function automatic logic signed [15:0] round_product(input logic signed [32:0] product);
    logic signed [18:0] quotient;
    logic               round_up;
    logic signed [19:0] rounded;
    quotient = product[32:14];
    round_up = product[13] && (|product[12:0] || quotient[0]);
    rounded = 20'(quotient) + 20'(round_up);
    if (rounded > 20'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -20'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Position and twiddle lookup
  logic [4:0] previous_position;
  logic [4:0] position;
  logic [4:0] twiddle_index;

  assign position = in_first ? 5'd0 : previous_position + 5'd1;
  assign twiddle_index = exponent(position);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_position <= '0;
    end else begin
      previous_position <= position;
    end
  end

  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;

  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    weight_re <= INVERSE_TWIDDLE_RE[twiddle_index];
    weight_im <= INVERSE_TWIDDLE_IM[twiddle_index];
  end

  // Partial products: signed upper byte and unsigned lower byte of each weight
  logic signed [23:0] re_re_high;
  logic signed [24:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [24:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [24:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= data_re * $signed(weight_re[15:8]);
    re_re_low <= data_re * $signed({1'b0, weight_re[7:0]});
    im_im_high <= data_im * $signed(weight_im[15:8]);
    im_im_low <= data_im * $signed({1'b0, weight_im[7:0]});
    re_im_high <= data_re * $signed(weight_im[15:8]);
    re_im_low <= data_re * $signed({1'b0, weight_im[7:0]});
    im_re_high <= data_im * $signed(weight_re[15:8]);
    im_re_low <= data_im * $signed({1'b0, weight_re[7:0]});
  end

  // Sums
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low);
    product_im <= (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low);
  end

  // Rounding
  always_ff @(posedge clk) begin
    out_re <= round_product(product_re);
    out_im <= round_product(product_im);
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
