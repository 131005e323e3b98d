// Aux phase by CORDIC vectoring, iterations 0 to 12, two a stage
module ofdr_frontend_cordic
  import ofdr_tables_pkg::CORDIC_ANGLE;
(
  input  logic               first_clk,
  input  logic               pipeline_clk,
  input  logic signed [13:0] aux_i,
  input  logic signed [13:0] aux_q,
  output logic               y_negative,
  output logic        [15:0] phase
);

  typedef struct packed {
    logic [18:0] x;
    logic [18:0] y;
    logic [15:0] z;
  } cordic_state_t;

  function automatic cordic_state_t iterate(input cordic_state_t current, input int index);
    logic signed [18:0] x_shifted;
    logic signed [18:0] y_shifted;
    logic        [15:0] angle;
    cordic_state_t      next;
    x_shifted = $signed(current.x) >>> index;
    y_shifted = $signed(current.y) >>> index;
    angle = CORDIC_ANGLE[index][15:0];
    if (current.y[18]) begin
      next.x = current.x - y_shifted;
      next.y = current.y + x_shifted;
      next.z = current.z - angle;
    end else begin
      next.x = current.x + y_shifted;
      next.y = current.y - x_shifted;
      next.z = current.z + angle;
    end
    return next;
  endfunction

  // pre-rotation into the right half plane
  cordic_state_t entry;

  always_comb begin
    entry.x = {{3{aux_i[13]}}, aux_i, 2'b00};
    entry.y = {{3{aux_q[13]}}, aux_q, 2'b00};
    entry.z = 16'd0;
    if (aux_i[13]) begin
      entry.x = -entry.x;
      entry.y = -entry.y;
      entry.z = 16'h8000;
    end
  end

  // stage 1 is iteration 0, stage s is iterations 2s-3 and 2s-2
  cordic_state_t stage_first;
  cordic_state_t stage [2:7];

  always_ff @(posedge first_clk) begin
    stage_first <= iterate(entry, 0);
  end

  always_ff @(posedge pipeline_clk) begin
    stage[2] <= iterate(iterate(stage_first, 1), 2);
    for (int s = 3; s <= 7; s++) begin
      stage[s] <= iterate(iterate(stage[s-1], 2 * s - 3), 2 * s - 2);
    end
  end

  assign y_negative = stage[7].y[18];
  assign phase = stage[7].z;

endmodule
