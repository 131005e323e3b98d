// Inverse-transform bench: full-scale gates in, every output sample checked at its edge
`timescale 1ns / 1ps

module inverse_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        in_valid;
  logic        in_first;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic        out_valid;
  logic        out_first;
  logic [1:0]  out_slot;
  logic [15:0] out_re;
  logic [15:0] out_im;

  always #5 clk = !clk;

  ofdr_lane_inverse dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_slot   (2'd0),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_slot  (out_slot),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  initial begin
    string directory;
    int stimulus;
    int expected;
    int edge_number;
    int expected_edge;
    logic [31:0] expected_word;
    logic [15:0] values [4];
    int passed;
    int failed;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "build/units/lane/inverse";
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    expected = $fopen({directory, "/expected.txt"}, "r");
    passed = 0;
    failed = 0;
    {in_valid, in_first, in_re, in_im} = '0;

    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    if ($fscanf(expected, "%d %h", expected_edge, expected_word) != 2) begin
      expected_edge = -1;
    end
    edge_number = 0;
    while ($fscanf(stimulus, "%h %h %h %h", values[0], values[1], values[2], values[3]) == 4) begin
      in_valid = values[0][0];
      in_first = values[1][0];
      in_re = values[2];
      in_im = values[3];
      #1;
      if (out_valid) begin
        if (edge_number != expected_edge || {out_re, out_im} != expected_word) begin
          failed++;
          if (failed <= 20) begin
            $display("MISMATCH edge %0d: output %08h, expected %08h at edge %0d", edge_number,
                     {out_re, out_im}, expected_word, expected_edge);
          end
        end else begin
          passed++;
        end
        if ($fscanf(expected, "%d %h", expected_edge, expected_word) != 2) begin
          expected_edge = -1;
        end
      end else if (edge_number == expected_edge) begin
        failed++;
        $display("MISMATCH edge %0d: no output", edge_number);
      end
      edge_number++;
      @(negedge clk);
    end

    if (expected_edge != -1) begin
      failed++;
      $display("MISMATCH outputs missing from edge %0d", expected_edge);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "inverse bench failed");
    end
    $finish;
  end

endmodule
