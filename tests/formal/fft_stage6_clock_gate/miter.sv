// Stage 6 of the transform with its delay, against a copy whose clock gate
// stays open outside reset
module miter (
  input logic               clk,
  input logic               reset_n,
  input logic               enable,
  input logic signed [15:0] in_re,
  input logic signed [15:0] in_im,
  input logic               in_first_next,
  input logic [7:0]         in_sweep
);

  localparam int SPAN_BITS = 6;
  localparam int LENGTH = (1 << SPAN_BITS) - 1;

  // Edges that the transform's enable stays high after stage 6 sees a
  // record's token: the record's 1,024 positions and the 65 edges that
  // fill the loop. The transform keeps it high for 1,991.
  localparam int HOLD_EDGES = 1024 + 65;

  // copies
  logic               original_clk;
  logic signed [15:0] original_re;
  logic signed [15:0] original_im;
  logic               original_first_next;
  logic [7:0]         original_sweep;
  logic [31:0]        original_delay_write;
  logic [31:0]        original_delay_read;
  logic               mutant_clk;
  logic signed [15:0] mutant_re;
  logic signed [15:0] mutant_im;
  logic               mutant_first_next;
  logic [7:0]         mutant_sweep;
  logic [31:0]        mutant_delay_write;
  logic [31:0]        mutant_delay_read;

  ofdr_clock_gate original_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (original_clk)
  );

  ofdr_fft_stage #(.SPAN_BITS(SPAN_BITS), .ROTATE(1'b0)) original (
    .clk            (original_clk),
    .reset_n        (reset_n),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_first_next  (in_first_next),
    .in_sweep       (in_sweep),
    .out_re         (original_re),
    .out_im         (original_im),
    .out_first_next (original_first_next),
    .out_sweep      (original_sweep),
    .delay_write    (original_delay_write),
    .delay_read     (original_delay_read)
  );

  ofdr_fft_delay #(.LENGTH(LENGTH)) original_delay (
    .clk      (original_clk),
    .data_in  (original_delay_write),
    .data_out (original_delay_read)
  );

  ofdr_clock_gate_mutant mutant_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (mutant_clk)
  );

  ofdr_fft_stage #(.SPAN_BITS(SPAN_BITS), .ROTATE(1'b0)) mutant (
    .clk            (mutant_clk),
    .reset_n        (reset_n),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_first_next  (in_first_next),
    .in_sweep       (in_sweep),
    .out_re         (mutant_re),
    .out_im         (mutant_im),
    .out_first_next (mutant_first_next),
    .out_sweep      (mutant_sweep),
    .delay_write    (mutant_delay_write),
    .delay_read     (mutant_delay_read)
  );

  ofdr_fft_delay #(.LENGTH(LENGTH)) mutant_delay (
    .clk      (mutant_clk),
    .data_in  (mutant_delay_write),
    .data_out (mutant_delay_read)
  );

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(16)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  logic [10:0] hold;

  initial hold = '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= '0;
    end else if (in_first_next) begin
      hold <= 11'(HOLD_EDGES);
    end else if (hold != '0) begin
      hold <= hold - 11'd1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_n);
    end
    if (!reset_n) begin
      assume (!enable);
      assume (!in_first_next);
    end
    if (reset_n && (in_first_next || hold != '0)) begin
      assume (enable);
    end
  end

  // The loop is settled once the original has taken 65 samples of a record
  // with both copies on the same edges, and stays so until an edge that
  // only the mutant takes.
  logic settled;
  logic running_position;

  initial settled = 1'b0;

  assign running_position = original.running && original.position >= 10'd65;

  always_ff @(posedge clk) begin
    if (reset_n && !enable) begin
      settled <= 1'b0;
    end else if (running_position) begin
      settled <= 1'b1;
    end
  end

  // tokens at every edge
  always_comb begin
    assert (original_first_next == mutant_first_next);
    assert (original_sweep == mutant_sweep);
  end

`ifndef OUTPUTS_ONLY
  // A record runs within the enable that its token holds up.
  always_comb begin
    assert (original.running == mutant.running);
    assert (original.second_half == mutant.second_half);
    assert (original.rotate == mutant.rotate);
    if (original.running) begin
      assert (original.position == mutant.position);
      assert (11'(original.position) + hold == 11'(HOLD_EDGES));
    end
  end
`endif

  // The loop fills word by word from a record's token on, so the newer
  // words are equal before the whole loop is.
  always_comb begin
`ifdef EVERY_EDGE
    assert (original_re == mutant_re);
`endif
    if (settled || running_position) begin
      assert (original_re == mutant_re);
      assert (original_im == mutant_im);
    end
    if (settled || (original.running && original.position >= 10'd1)) begin
      assert (original_delay_write == mutant_delay_write);
    end
  end

`ifndef OUTPUTS_ONLY
  for (genvar tap = 0; tap < LENGTH; tap++) begin : g_tap
    always_comb begin
      if (settled || (original.running && original.position >= 10'(tap + 2))) begin
        assert (original_delay.taps[tap] == mutant_delay.taps[tap]);
      end
    end
  end
`endif

endmodule
