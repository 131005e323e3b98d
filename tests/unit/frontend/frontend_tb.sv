// Unit bench of the front end, checked edge by edge against the reference
`timescale 1ns / 1ps

module frontend_tb;

  logic               clk = 1'b0;
  logic               reset_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               adc_valid = 1'b0;
  logic               adc_sweep = 1'b0;
  logic signed [13:0] adc_beat_i = '0;
  logic signed [13:0] adc_beat_q = '0;
  logic signed [13:0] adc_aux_i = '0;
  logic signed [13:0] adc_aux_q = '0;

  logic               point_valid;
  logic               point_first;
  logic signed [15:0] point_re;
  logic signed [15:0] point_im;
  logic               sweep_mark;
  logic        [1:0]  point_skips;

  ofdr_frontend u_frontend (.*);

  always #3.846 clk = !clk;

  // one case: rows are applied before their edge, outputs sampled at it
  int errors = 0;
  int total_points = 0;
  int total_marks = 0;
  int total_skips = 0;
  int total_edges = 0;

  task automatic run_case(input string directory, input string name);
    int stimulus_file;
    int expected_file;
    int fields;
    int edge_number;
    int case_errors;
    logic [13:0] row_beat_i;
    logic [13:0] row_beat_q;
    logic [13:0] row_aux_i;
    logic [13:0] row_aux_q;
    logic        row_reset;
    logic        row_valid;
    logic        row_sweep;
    logic        want_valid;
    logic        want_first;
    logic        want_mark;
    logic [1:0]  want_skips;
    logic [15:0] want_re;
    logic [15:0] want_im;

    stimulus_file = $fopen({directory, "/", name, ".stimulus"}, "r");
    expected_file = $fopen({directory, "/", name, ".expected"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "frontend: cannot open the files of case %s in %s", name, directory);
    end

    // Every case starts from reset. reset_n starts high so that its fall is an
    // edge, which flip-flops behind a stopped clock gate need in a two-state start.
    @(negedge clk);
    reset_n = 1'b0;
    adc_valid = 1'b0;
    repeat (4) @(negedge clk);

    edge_number = 0;
    case_errors = 0;
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h\n", row_reset, row_valid, row_sweep, row_beat_i, row_beat_q, row_aux_i, row_aux_q);
      if (fields != 7) begin
        break;
      end
      fields = $fscanf(expected_file, "%h %h %h %h %h %h\n", want_valid, want_first, want_mark, want_skips, want_re, want_im);
      if (fields != 6) begin
        $fatal(1, "frontend: %s.expected ends before edge %0d", name, edge_number);
      end

      reset_n = !row_reset;
      adc_valid = row_valid;
      adc_sweep = row_sweep;
      adc_beat_i = row_beat_i;
      adc_beat_q = row_beat_q;
      adc_aux_i = row_aux_i;
      adc_aux_q = row_aux_q;

      @(posedge clk);
      if (point_valid !== want_valid || point_first !== want_first || sweep_mark !== want_mark || point_skips !== want_skips || (want_valid && (point_re !== want_re || point_im !== want_im))) begin
        case_errors++;
        if (case_errors <= 10) begin
          $display("frontend: %s edge %0d: got valid %b first %b mark %b skips %0d point %h %h, expected %b %b %b %0d %h %h", name, edge_number, point_valid, point_first, sweep_mark, point_skips, point_re, point_im, want_valid, want_first, want_mark, want_skips, want_re, want_im);
        end
      end
      total_points += int'(want_valid);
      total_marks += int'(want_mark);
      total_skips += int'(want_skips);
      edge_number++;
      @(negedge clk);
    end

    $fclose(stimulus_file);
    $fclose(expected_file);
    $display("frontend: %s, %0d edges, %0d mismatches", name, edge_number, case_errors);
    errors += case_errors;
    total_edges += edge_number;
  endtask

  initial begin
    string directory;
    string name;
    int list_file;
    int cases;

    // reset before the first clock edge
    #1;
    reset_n = 1'b0;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "frontend: give +vectors=DIRECTORY");
    end
    list_file = $fopen({directory, "/cases.list"}, "r");
    if (list_file == 0) begin
      $fatal(1, "frontend: no cases.list in %s", directory);
    end

    cases = 0;
    while ($fscanf(list_file, "%s\n", name) == 1) begin
      run_case(directory, name);
      cases++;
    end
    $fclose(list_file);

    $display("frontend: %0d cases, %0d edges, %0d points, %0d marks, %0d skips checked", cases, total_edges, total_points, total_marks, total_skips);
    if (errors != 0 || cases == 0) begin
      $fatal(1, "frontend: FAIL, %0d mismatches", errors);
    end
    $display("frontend: PASS");
    $finish;
  end

endmodule
