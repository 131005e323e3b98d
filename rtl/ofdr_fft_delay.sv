// Flip-flop delay line for {im, re} words
module ofdr_fft_delay #(
  parameter int LENGTH = 2
) (
  input  logic        clk,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] taps [LENGTH];

  always_ff @(posedge clk) begin
    taps[0] <= data_in;
    for (int i = 1; i < LENGTH; i++) begin
      taps[i] <= taps[i - 1];
    end
  end

  assign data_out = taps[LENGTH - 1];

endmodule
