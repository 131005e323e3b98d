// General twiddle multiplier ahead of a stage pair of span h = 2^SPAN_BITS.
// The sample at offset k1 + m*h of each block of 4h is multiplied by
// W_1024^(k1 * sigma(m) * 1024/(4h)), with sigma = 0, 2, 1, 3. The weight is
// looked up in the edge before its sample arrives, then two product stages
// follow, and the rounding and saturation of the two sums take a third.
module ofdr_fft_twiddle #(
  parameter int SPAN_BITS = 2
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               in_first_next,
  input  logic [7:0]         in_sweep,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               out_first_next,
  output logic [7:0]         out_sweep
);

  localparam int SPAN = 1 << SPAN_BITS;
  localparam int BLOCK = 4 * SPAN;
  localparam int OFFSET_BITS = SPAN_BITS + 2;
  localparam int SCALE_BITS = 8 - SPAN_BITS;

  function automatic int exponent(input int offset);
    int k1;
    int m;
    int sigma;
    k1 = offset % SPAN;
    m = offset / SPAN;
    case (m)
      1: sigma = 2;
      2: sigma = 1;
      3: sigma = 3;
      default: sigma = 0;
    endcase
    return (k1 * sigma) << SCALE_BITS;
  endfunction

  // weight table of one block
  logic signed [15:0] weight_table_re [BLOCK];
  logic signed [15:0] weight_table_im [BLOCK];

  for (genvar k = 0; k < BLOCK; k++) begin : g_table
    assign weight_table_re[k] = ofdr_tables_pkg::TWIDDLE_RE[exponent(k)];
    assign weight_table_im[k] = ofdr_tables_pkg::TWIDDLE_IM[exponent(k)];
  end

  // Offset of the next sample in its block when no block starts, and the
  // weight. The table is read from this register alone, so that no
  // increment or select sits ahead of the 1,024-entry table of the last
  // multiplier.
  logic [OFFSET_BITS-1:0] lookahead;
  logic signed [15:0]     weight_re;
  logic signed [15:0]     weight_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookahead <= OFFSET_BITS'(1);
    end else if (in_first_next) begin
      lookahead <= OFFSET_BITS'(1);
    end else begin
      lookahead <= lookahead + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_first_next) begin
      weight_re <= weight_table_re[0];
      weight_im <= weight_table_im[0];
    end else begin
      weight_re <= weight_table_re[lookahead];
      weight_im <= weight_table_im[lookahead];
    end
  end

  // Partial products. Each weight is split into a signed high byte and an
  // unsigned low byte, so that every product of this stage is 16 by 8 bits.
  logic signed [23:0] product_rr_high;
  logic signed [24:0] product_rr_low;
  logic signed [23:0] product_ii_high;
  logic signed [24:0] product_ii_low;
  logic signed [23:0] product_ri_high;
  logic signed [24:0] product_ri_low;
  logic signed [23:0] product_ir_high;
  logic signed [24:0] product_ir_low;

  always_ff @(posedge clk) begin
    product_rr_high <= 24'(in_re) * 24'($signed(weight_re[15:8]));
    product_rr_low <= 25'(in_re) * 25'($signed({1'b0, weight_re[7:0]}));
    product_ii_high <= 24'(in_im) * 24'($signed(weight_im[15:8]));
    product_ii_low <= 25'(in_im) * 25'($signed({1'b0, weight_im[7:0]}));
    product_ri_high <= 24'(in_re) * 24'($signed(weight_im[15:8]));
    product_ri_low <= 25'(in_re) * 25'($signed({1'b0, weight_im[7:0]}));
    product_ir_high <= 24'(in_im) * 24'($signed(weight_re[15:8]));
    product_ir_low <= 25'(in_im) * 25'($signed({1'b0, weight_re[7:0]}));
  end

  // complex sums
  logic signed [31:0] full_re;
  logic signed [31:0] full_im;

  always_ff @(posedge clk) begin
    full_re <= (32'(product_rr_high) <<< 8) + 32'(product_rr_low)
             - (32'(product_ii_high) <<< 8) - 32'(product_ii_low);
    full_im <= (32'(product_ri_high) <<< 8) + 32'(product_ri_low)
             + (32'(product_ir_high) <<< 8) + 32'(product_ir_low);
  end

  // >> 14 with ties to even, then saturate to 16 bits
  function automatic logic signed [15:0] round_weight(input logic signed [31:0] value);
    logic signed [17:0] quotient;
    logic               round_up;
    logic signed [17:0] rounded;
    quotient = value[31:14];
    round_up = value[13] & ((|value[12:0]) | value[14]);
    rounded = quotient + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round_weight(full_re);
    out_im <= round_weight(full_im);
  end

  // first-sample and sweep tokens
  logic [1:0] first_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_delay <= '0;
      out_first_next <= 1'b0;
    end else begin
      first_delay <= {first_delay[0], in_first_next};
      out_first_next <= first_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_first_next) begin
      out_sweep <= in_sweep;
    end
  end

endmodule
