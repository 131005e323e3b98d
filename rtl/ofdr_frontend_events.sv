// Phase step, quarter-turn crossings and sample history of every accepted sample
module ofdr_frontend_events
  import ofdr_tables_pkg::CORDIC_ANGLE;
(
  input  logic               clk,
  input  logic               pipeline_clk,
  input  logic               reset_n,

  // stage 7
  input  logic               sample_valid,
  input  logic               sample_mark,
  input  logic               y_negative,
  input  logic        [15:0] phase,
  input  logic signed [13:0] beat_i,
  input  logic signed [13:0] beat_q,

  // stage 8 flag, also the enable of the queue storage clock
  output logic               offer,

  // events of the sample in stage 8, appended at the next edge
  output logic        [1:0]  event_count,
  output logic               event_first,
  output logic        [14:0] numerator_first,
  output logic        [14:0] numerator_second,
  output logic        [15:0] magnitude,
  output logic [3:0][13:0]   stencil_i,
  output logic [3:0][13:0]   stencil_q
);

  // last CORDIC iteration
  logic [15:0] phase_final;

  assign phase_final = y_negative ? phase - CORDIC_ANGLE[13][15:0] : phase + CORDIC_ANGLE[13][15:0];

  // sweep state
  logic started;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      offer <= 1'b0;
      event_first <= 1'b0;
    end else begin
      offer <= sample_valid && (sample_mark || started);
      event_first <= sample_mark;
      if (sample_valid && sample_mark) begin
        started <= 1'b1;
      end
    end
  end

  // previous phase and beat history follow every accepted sample
  logic [15:0] previous_phase;

  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_phase <= 16'd0;
      stencil_i <= '0;
      stencil_q <= '0;
    end else if (sample_valid) begin
      previous_phase <= phase_final;
      stencil_i <= {beat_i, stencil_i[3:1]};
      stencil_q <= {beat_q, stencil_q[3:1]};
    end
  end

  logic signed [15:0] step;
  logic        [13:0] low;

  always_ff @(posedge pipeline_clk) begin
    step <= phase_final - previous_phase;
    low <= previous_phase[13:0];
  end

  // crossings of the stage 8 step
  logic signed [16:0] reach;
  logic signed [2:0]  crossings;

  assign reach = $signed({3'b000, low}) + step;
  assign crossings = reach[16:14];
  assign magnitude = step[15] ? 16'(-step) : 16'(step);

  always_comb begin
    if (crossings[2]) begin
      numerator_first = {1'b0, low};
      numerator_second = {1'b1, low};
    end else begin
      numerator_first = 15'h4000 - 15'(low);
      numerator_second = 15'(16'h8000 - 16'(low));
    end
  end

  always_comb begin
    event_count = 2'd0;
    if (offer) begin
      if (event_first) begin
        event_count = 2'd1;
      end else if (crossings[2]) begin
        event_count = 2'(-crossings);
      end else begin
        event_count = 2'(crossings);
      end
    end
  end

endmodule
