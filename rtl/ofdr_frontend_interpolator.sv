// Cubic Farrow interpolation of the beat stencil at the crossing offset mu.
// The four coefficients of each component are formed while the divider runs,
// then three Horner steps of three stages each evaluate the cubic once mu
// arrives, seven edges after the stencil. A mark takes the coefficients
// (x[n], 0, 0, 0), so its point is the last sample scaled by 4.
module ofdr_frontend_interpolator
  import ofdr_tables_pkg::FARROW;
(
  input  logic                    clk,
  input  logic                    first,
  input  logic [1:0][3:0][13:0]   stencil,
  input  logic [14:0]             fraction,
  output logic signed [1:0][15:0] point
);

  // 18 bits hold every coefficient (at most 65,536 in magnitude) and 19 bits
  // every Horner sum (at most 207,532), so only the last step saturates.
  localparam int COEFFICIENT_WIDTH = 18;
  localparam int SUM_WIDTH = 19;

  // sample scaled to 16 bits, times a table weight
  function automatic logic signed [32:0] weighted(input logic [13:0] sample, input logic signed [15:0] weight);
    logic signed [32:0] point_wide;
    logic signed [32:0] weight_wide;
    point_wide = {{17{sample[13]}}, sample, 2'b00};
    weight_wide = 33'(weight);
    return point_wide * weight_wide;
  endfunction

  // stencil and mark flag
  logic [1:0][3:0][13:0] stencil_held;
  logic                  first_held;

  always_ff @(posedge clk) begin
    stencil_held <= stencil;
    first_held <= first;
  end

  // offset, delayed for the second and third Horner steps
  logic [14:0] fraction_delay [1:6];

  always_ff @(posedge clk) begin
    fraction_delay[1] <= fraction;
    for (int d = 2; d <= 6; d++) begin
      fraction_delay[d] <= fraction_delay[d-1];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_component

    // pair sums F[k][2j] p[2j] + F[k][2j+1] p[2j+1], left out where both
    // weights are zero
    logic signed [32:0] pair [4][2];

    for (genvar k = 0; k < 4; k++) begin : g_row
      for (genvar j = 0; j < 2; j++) begin : g_pair
        if (FARROW[4 * k + 2 * j] == 16'sd0 && FARROW[4 * k + 2 * j + 1] == 16'sd0) begin : g_zero
          assign pair[k][j] = 33'sd0;
        end else begin : g_sum
          always_ff @(posedge clk) begin
            pair[k][j] <= weighted(stencil_held[c][2 * j], FARROW[4 * k + 2 * j]) + weighted(stencil_held[c][2 * j + 1], FARROW[4 * k + 2 * j + 1]);
          end
        end
      end
    end

    logic        [13:0] mark_sample;
    logic               mark_pair;

    always_ff @(posedge clk) begin
      mark_sample <= stencil_held[c][3];
      mark_pair <= first_held;
    end

    // totals, with the mark taking (x[n], 0, 0, 0)
    logic signed [33:0] total [4];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (!mark_pair) begin
          total[k] <= 34'(pair[k][0]) + 34'(pair[k][1]);
        end else if (k == 0) begin
          total[k] <= 34'(weighted(mark_sample, 16'sd16384));
        end else begin
          total[k] <= 34'sd0;
        end
      end
    end

    // coefficients, rounded half to even
    logic signed [COEFFICIENT_WIDTH-1:0] coefficient [4];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        coefficient[k] <= COEFFICIENT_WIDTH'(total[k] >>> 14) + COEFFICIENT_WIDTH'(total[k][13] && (total[k][12:0] != 13'd0 || total[k][14]));
      end
    end

    // each coefficient waits for its Horner step
    logic signed [COEFFICIENT_WIDTH-1:0] delay_3 [1:4];
    logic signed [COEFFICIENT_WIDTH-1:0] delay_2 [1:6];
    logic signed [COEFFICIENT_WIDTH-1:0] delay_1 [1:9];
    logic signed [COEFFICIENT_WIDTH-1:0] delay_0 [1:12];

    always_ff @(posedge clk) begin
      delay_3[1] <= coefficient[3];
      delay_2[1] <= coefficient[2];
      delay_1[1] <= coefficient[1];
      delay_0[1] <= coefficient[0];
      for (int d = 2; d <= 4; d++) begin
        delay_3[d] <= delay_3[d-1];
      end
      for (int d = 2; d <= 6; d++) begin
        delay_2[d] <= delay_2[d-1];
      end
      for (int d = 2; d <= 9; d++) begin
        delay_1[d] <= delay_1[d-1];
      end
      for (int d = 2; d <= 12; d++) begin
        delay_0[d] <= delay_0[d-1];
      end
    end

    // Horner steps
    logic signed [SUM_WIDTH-1:0] sum_2;
    logic signed [SUM_WIDTH-1:0] sum_1;

    ofdr_frontend_horner #(
      .VALUE_WIDTH  (COEFFICIENT_WIDTH),
      .ADDEND_WIDTH (COEFFICIENT_WIDTH),
      .RESULT_WIDTH (SUM_WIDTH)
    ) u_step_2 (
      .clk      (clk),
      .value    (delay_3[4]),
      .fraction (fraction),
      .addend   (delay_2[6]),
      .result   (sum_2)
    );

    ofdr_frontend_horner #(
      .VALUE_WIDTH  (SUM_WIDTH),
      .ADDEND_WIDTH (COEFFICIENT_WIDTH),
      .RESULT_WIDTH (SUM_WIDTH)
    ) u_step_1 (
      .clk      (clk),
      .value    (sum_2),
      .fraction (fraction_delay[3]),
      .addend   (delay_1[9]),
      .result   (sum_1)
    );

    ofdr_frontend_horner #(
      .VALUE_WIDTH  (SUM_WIDTH),
      .ADDEND_WIDTH (COEFFICIENT_WIDTH),
      .RESULT_WIDTH (16),
      .SATURATE     (1'b1)
    ) u_step_0 (
      .clk      (clk),
      .value    (sum_1),
      .fraction (fraction_delay[6]),
      .addend   (delay_0[12]),
      .result   (point[c])
    );

  end

endmodule
