// Register stage half way along the bin broadcast
module ofdr_broadcast (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [9:0]         in_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [7:0]         in_sweep,

  output logic               out_valid,
  output logic               out_first,
  output logic [9:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [7:0]         out_sweep
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_index <= in_index;
      out_re <= in_re;
      out_im <= in_im;
      out_sweep <= in_sweep;
    end
  end

endmodule
