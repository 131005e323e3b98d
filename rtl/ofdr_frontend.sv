// Front end: turns ADC samples into sweep points at every aux quarter turn.
// The aux pair of each accepted sample goes through a CORDIC arctangent, and
// the phase step from the previous sample gives up to two crossing events. A
// sweep mark gives one event of its own. Events wait in an eight-entry queue,
// and one an edge leaves for the divider and the Farrow interpolator.
module ofdr_frontend (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               adc_valid,
  input  logic               adc_sweep,
  input  logic signed [13:0] adc_beat_i,
  input  logic signed [13:0] adc_beat_q,
  input  logic signed [13:0] adc_aux_i,
  input  logic signed [13:0] adc_aux_q,

  output logic               point_valid,
  output logic               point_first,
  output logic signed [15:0] point_re,
  output logic signed [15:0] point_im,
  output logic               sweep_mark,
  output logic        [1:0]  point_skips
);

  // pin registers
  logic               sample_valid;
  logic               sample_sweep;
  logic signed [13:0] sample_beat_i;
  logic signed [13:0] sample_beat_q;
  logic signed [13:0] sample_aux_i;
  logic signed [13:0] sample_aux_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_sweep <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
      sample_sweep <= adc_sweep;
    end
  end

  always_ff @(posedge clk) begin
    sample_beat_i <= adc_beat_i;
    sample_beat_q <= adc_beat_q;
    sample_aux_i <= adc_aux_i;
    sample_aux_q <= adc_aux_q;
  end

  // sample pipeline, stages 1 to 7
  logic [7:1] stage_valid;
  logic [7:1] stage_mark;
  logic       cordic_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_mark <= '0;
      cordic_enable <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], sample_valid};
      stage_mark <= {stage_mark[6:1], sample_valid && sample_sweep};
      cordic_enable <= sample_valid || stage_valid[6:1] != '0;
    end
  end

  // Stage 1 has a gate of its own, enabled by the pin register, so that no
  // logic sits between the adc_valid pin and its register.
  logic first_clk;
  logic cordic_clk;

  ofdr_clock_gate u_first_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ofdr_clock_gate u_cordic_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (cordic_enable),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  // aux phase
  logic        y_negative;
  logic [15:0] phase;

  ofdr_frontend_cordic u_cordic (
    .first_clk    (first_clk),
    .pipeline_clk (cordic_clk),
    .aux_i        (sample_aux_i),
    .aux_q        (sample_aux_q),
    .y_negative   (y_negative),
    .phase        (phase)
  );

  // beat samples travel alongside
  logic signed [13:0] beat_first_i;
  logic signed [13:0] beat_first_q;
  logic signed [13:0] beat_i [2:7];
  logic signed [13:0] beat_q [2:7];

  always_ff @(posedge first_clk) begin
    beat_first_i <= sample_beat_i;
    beat_first_q <= sample_beat_q;
  end

  always_ff @(posedge cordic_clk) begin
    beat_i[2] <= beat_first_i;
    beat_q[2] <= beat_first_q;
    for (int s = 3; s <= 7; s++) begin
      beat_i[s] <= beat_i[s-1];
      beat_q[s] <= beat_q[s-1];
    end
  end

  // events
  logic             offer;
  logic [1:0]       event_count;
  logic             event_first;
  logic [14:0]      numerator_first;
  logic [14:0]      numerator_second;
  logic [15:0]      magnitude;
  logic [3:0][13:0] stencil_i;
  logic [3:0][13:0] stencil_q;

  ofdr_frontend_events u_events (
    .clk              (clk),
    .pipeline_clk     (cordic_clk),
    .reset_n          (reset_n),
    .sample_valid     (stage_valid[7]),
    .sample_mark      (stage_mark[7]),
    .y_negative       (y_negative),
    .phase            (phase),
    .beat_i           (beat_i[7]),
    .beat_q           (beat_q[7]),
    .offer            (offer),
    .event_count      (event_count),
    .event_first      (event_first),
    .numerator_first  (numerator_first),
    .numerator_second (numerator_second),
    .magnitude        (magnitude),
    .stencil_i        (stencil_i),
    .stencil_q        (stencil_q)
  );

  // point queue
  logic queue_clk;

  ofdr_clock_gate u_queue_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (offer),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  logic             leave;
  logic             head_first;
  logic [14:0]      head_numerator;
  logic [15:0]      head_magnitude;
  logic [3:0][13:0] head_stencil_i;
  logic [3:0][13:0] head_stencil_q;
  logic [1:0]       skipped;
  logic             occupied;

  ofdr_frontend_queue u_queue (
    .clk              (clk),
    .storage_clk      (queue_clk),
    .reset_n          (reset_n),
    .event_count      (event_count),
    .event_first      (event_first),
    .numerator_first  (numerator_first),
    .numerator_second (numerator_second),
    .magnitude        (magnitude),
    .stencil_i        (stencil_i),
    .stencil_q        (stencil_q),
    .leave            (leave),
    .head_first       (head_first),
    .head_numerator   (head_numerator),
    .head_magnitude   (head_magnitude),
    .head_stencil_i   (head_stencil_i),
    .head_stencil_q   (head_stencil_q),
    .skipped          (skipped),
    .occupied         (occupied)
  );

  // point pipeline control: stage 0 is loaded as an event leaves, stage 16
  // drives the outputs
  logic [16:0] point_stage_valid;
  logic [16:0] point_stage_first;
  logic        point_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      point_stage_valid <= '0;
      point_stage_first <= '0;
      point_enable <= 1'b0;
    end else begin
      point_stage_valid <= {point_stage_valid[15:0], leave};
      point_stage_first <= {point_stage_first[15:0], leave && head_first};
      point_enable <= occupied || leave || point_stage_valid[14:0] != '0;
    end
  end

  assign point_valid = point_stage_valid[16];
  assign point_first = point_stage_first[16];
  assign sweep_mark = point_stage_first[15];

  logic point_clk;

  ofdr_clock_gate u_point_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (point_enable),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  // divider and interpolator
  logic [14:0] fraction;

  ofdr_frontend_divider u_divider (
    .clk       (point_clk),
    .numerator (head_numerator),
    .magnitude (head_magnitude),
    .fraction  (fraction)
  );

  logic signed [1:0][15:0] point;

  ofdr_frontend_interpolator u_interpolator (
    .clk      (point_clk),
    .first    (head_first),
    .stencil  ({head_stencil_q, head_stencil_i}),
    .fraction (fraction),
    .point    (point)
  );

  assign point_re = point[0];
  assign point_im = point[1];

  // A skip is reported when its event would have reached the buffer had it
  // left at once, 17 edges after the append edge.
  logic [1:0] skip_delay [0:17];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int d = 0; d <= 17; d++) begin
        skip_delay[d] <= 2'd0;
      end
    end else begin
      skip_delay[0] <= skipped;
      for (int d = 1; d <= 17; d++) begin
        skip_delay[d] <= skip_delay[d-1];
      end
    end
  end

  assign point_skips = skip_delay[17];

endmodule
