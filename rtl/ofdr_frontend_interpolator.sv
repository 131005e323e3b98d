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

    // products
    logic signed [31:0] product [4][4];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 4; m++) begin
          if (!first_held) begin
            product[k][m] <= $signed({stencil_held[c][m], 2'b00}) * FARROW[4 * k + m];
          end else if (k == 0 && m == 3) begin
            product[k][m] <= 32'($signed({stencil_held[c][m], 2'b00})) <<< 14;
          end else begin
            product[k][m] <= 32'sd0;
          end
        end
      end
    end

    // sums
    logic signed [32:0] pair [4][2];
    logic signed [33:0] total [4];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        pair[k][0] <= 33'(product[k][0]) + 33'(product[k][1]);
        pair[k][1] <= 33'(product[k][2]) + 33'(product[k][3]);
        total[k] <= 34'(pair[k][0]) + 34'(pair[k][1]);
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
    logic signed [COEFFICIENT_WIDTH-1:0] delay_3 [1:3];
    logic signed [COEFFICIENT_WIDTH-1:0] delay_2 [1:5];
    logic signed [COEFFICIENT_WIDTH-1:0] delay_1 [1:8];
    logic signed [COEFFICIENT_WIDTH-1:0] delay_0 [1:11];

    always_ff @(posedge clk) begin
      delay_3[1] <= coefficient[3];
      delay_2[1] <= coefficient[2];
      delay_1[1] <= coefficient[1];
      delay_0[1] <= coefficient[0];
      for (int d = 2; d <= 3; d++) begin
        delay_3[d] <= delay_3[d-1];
      end
      for (int d = 2; d <= 5; d++) begin
        delay_2[d] <= delay_2[d-1];
      end
      for (int d = 2; d <= 8; d++) begin
        delay_1[d] <= delay_1[d-1];
      end
      for (int d = 2; d <= 11; d++) begin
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
      .value    (delay_3[3]),
      .fraction (fraction),
      .addend   (delay_2[5]),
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
      .addend   (delay_1[8]),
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
      .addend   (delay_0[11]),
      .result   (point[c])
    );

  end

endmodule
