// Stage 5 of the transform against its copy whose out_first_next has no reset
module miter (
  input logic               clk,
  input logic               reset_n,
  input logic signed [15:0] in_re,
  input logic signed [15:0] in_im,
  input logic               in_first_next,
  input logic [7:0]         in_sweep,
  input logic [31:0]        delay_read
);

  localparam int SPAN_BITS = 5;
  localparam bit ROTATE = 1'b1;

  logic signed [15:0] original_re;
  logic signed [15:0] original_im;
  logic               original_first_next;
  logic [7:0]         original_sweep;
  logic [31:0]        original_delay_write;
  logic signed [15:0] mutant_re;
  logic signed [15:0] mutant_im;
  logic               mutant_first_next;
  logic [7:0]         mutant_sweep;
  logic [31:0]        mutant_delay_write;

  ofdr_fft_stage #(.SPAN_BITS(SPAN_BITS), .ROTATE(ROTATE)) original (
    .clk            (clk),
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
    .delay_read     (delay_read)
  );

  ofdr_fft_stage_mutant #(.SPAN_BITS(SPAN_BITS), .ROTATE(ROTATE)) mutant (
    .clk            (clk),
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
    .delay_read     (delay_read)
  );

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(16)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  // same start state
  logic start;

  initial start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (original.position == mutant.position);
      assume (original.running == mutant.running);
      assume (original.second_half == mutant.second_half);
      assume (original.rotate == mutant.rotate);
      assume (original.out_first_next == mutant.out_first_next);
      assume (original.out_re == mutant.out_re);
      assume (original.out_im == mutant.out_im);
      assume (original.delay_write == mutant.delay_write);
      assume (original.out_sweep == mutant.out_sweep);
    end
  end

  // The first edge of a reset is the one at which the mutant's flag can
  // still show its value from before the reset.
  logic reset_before;

  initial reset_before = 1'b1;

  always_ff @(posedge clk) begin
    reset_before <= reset_n;
  end

  always_comb begin
    assert (original_re == mutant_re);
    assert (original_im == mutant_im);
    assert (original_sweep == mutant_sweep);
    assert (original_delay_write == mutant_delay_write);
`ifdef EVERY_EDGE
    assert (original_first_next == mutant_first_next);
`else
    if (reset_n || !reset_before) begin
      assert (original_first_next == mutant_first_next);
    end
`endif
  end

endmodule
