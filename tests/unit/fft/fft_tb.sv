// Forward transform unit bench: records on a schedule, every bin checked
module fft_tb;

  // edges from pair_first to bin_first, both counted as the edge that samples them
  localparam int FFT_DELAY = 1046;
  localparam int MAX_RECORDS = 64;
  localparam int PAIRS = 512;
  localparam int BINS = 1024;
  localparam int RESET_OFFSET = 301;
  localparam int RESET_EDGES = 16;

  logic               clk;
  logic               reset_n;
  logic               pair_valid;
  logic               pair_first;
  logic signed [15:0] pair_a_re;
  logic signed [15:0] pair_a_im;
  logic signed [15:0] pair_b_re;
  logic signed [15:0] pair_b_im;
  logic [7:0]         pair_sweep;
  logic               bin_valid;
  logic               bin_first;
  logic [9:0]         bin_index;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic [7:0]         bin_sweep;

  ofdr_fft u_dut (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_a_re  (pair_a_re),
    .pair_a_im  (pair_a_im),
    .pair_b_re  (pair_b_re),
    .pair_b_im  (pair_b_im),
    .pair_sweep (pair_sweep),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_index  (bin_index),
    .bin_re     (bin_re),
    .bin_im     (bin_im),
    .bin_sweep  (bin_sweep)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // vectors
  logic [31:0] schedule [MAX_RECORDS + 1];
  logic [63:0] pairs [MAX_RECORDS * PAIRS];
  logic [31:0] expected [MAX_RECORDS * BINS];
  int          records;
  int          start_edge [MAX_RECORDS];
  logic [7:0]  sweep [MAX_RECORDS];
  logic        reset_inside [MAX_RECORDS];
  int          cut_edge [MAX_RECORDS];
  int          reset_edge;

  // Inputs are driven and outputs read at the falling edge, for the rising
  // edge numbered upcoming.
  int upcoming;
  int driven;
  int checked;
  int errors;
  int gate_checks;
  int end_edge;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("edge %0d: %s", upcoming, message);
    end
  endtask

  // +restart_at=N also marks the pair at edge N of the first record as a start,
  // a bad input that the spacing checker must refuse.
  int restart_at;

  task automatic drive();
    int offset;
    pair_valid = 1'b0;
    pair_first = 1'b0;
    for (int r = 0; r < records; r++) begin
      offset = upcoming - start_edge[r];
      if (offset >= 0 && offset < 2 * PAIRS && offset % 2 == 0) begin
        pair_valid = 1'b1;
        pair_first = offset == 0 || (r == 0 && offset == restart_at);
        pair_a_re = pairs[r * PAIRS + offset / 2][63:48];
        pair_a_im = pairs[r * PAIRS + offset / 2][47:32];
        pair_b_re = pairs[r * PAIRS + offset / 2][31:16];
        pair_b_im = pairs[r * PAIRS + offset / 2][15:0];
        pair_sweep = sweep[r];
        driven++;
      end
    end
    // noise on the data lines between pairs
    if (!pair_valid) begin
      pair_a_re = 16'($urandom);
      pair_a_im = 16'($urandom);
      pair_b_re = 16'($urandom);
      pair_b_im = 16'($urandom);
      pair_sweep = 8'($urandom);
      pair_first = 1'($urandom);
    end
  endtask

  task automatic check();
    int record;
    int bin;
    logic expect_valid;
    record = -1;
    bin = 0;
    for (int r = 0; r < records; r++) begin
      if (upcoming >= start_edge[r] + FFT_DELAY && upcoming < start_edge[r] + FFT_DELAY + BINS
          && upcoming < cut_edge[r]) begin
        record = r;
        bin = upcoming - start_edge[r] - FFT_DELAY;
      end
    end
    expect_valid = record >= 0;
    if (bin_valid !== expect_valid) begin
      fail($sformatf("bin_valid %b, expected %b", bin_valid, expect_valid));
    end else if (expect_valid) begin
      checked++;
      if (bin_first !== (bin == 0)) begin
        fail($sformatf("record %0d bin %0d: bin_first %b", record, bin, bin_first));
      end
      if (bin_index !== 10'(bin)) begin
        fail($sformatf("record %0d bin %0d: bin_index %0d", record, bin, bin_index));
      end
      if (bin_sweep !== sweep[record]) begin
        fail($sformatf("record %0d bin %0d: bin_sweep %0d, expected %0d",
                       record, bin, bin_sweep, sweep[record]));
      end
      if ({bin_re, bin_im} !== expected[record * BINS + bin]) begin
        fail($sformatf("record %0d bin %0d: (%0d, %0d), expected (%0d, %0d)", record, bin,
                       bin_re, bin_im,
                       $signed(expected[record * BINS + bin][31:16]),
                       $signed(expected[record * BINS + bin][15:0])));
      end
    end else if (bin_first !== 1'b0) begin
      fail("bin_first outside a record");
    end
  endtask

  // The pipeline clock must have stopped before a record that follows a
  // long idle, and at the end.
  task automatic check_gate();
    for (int r = 1; r < records; r++) begin
      if (upcoming == start_edge[r] && start_edge[r] - start_edge[r - 1] > FFT_DELAY + BINS + 1) begin
        gate_checks++;
        if (u_dut.enable !== 1'b0) begin
          fail($sformatf("pipeline enable still on before record %0d", r));
        end
      end
    end
  endtask

  function automatic int expected_bins();
    int total;
    total = 0;
    for (int r = 0; r < records; r++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (start_edge[r] + FFT_DELAY + bin < cut_edge[r]) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/schedule.hex"}, schedule);
    $readmemh({directory, "/pairs.hex"}, pairs);
    $readmemh({directory, "/expected.hex"}, expected);
    records = int'(schedule[0]);
    if (!$value$plusargs("restart_at=%d", restart_at)) begin
      restart_at = -1;
    end

    // reset is released before edge 5
    upcoming = 1;
    driven = 0;
    checked = 0;
    errors = 0;
    gate_checks = 0;
    start_edge[0] = 5 + int'(schedule[1][30:8]);
    for (int r = 0; r < records; r++) begin
      if (r > 0) begin
        start_edge[r] = start_edge[r - 1] + int'(schedule[r + 1][30:8]);
      end
      sweep[r] = schedule[r + 1][7:0];
      reset_inside[r] = schedule[r + 1][31];
      cut_edge[r] = 1 << 30;
    end
    end_edge = start_edge[records - 1] + FFT_DELAY + BINS + 3000;

    // A reset in the middle of a record's input loses that record and every
    // bin still in the pipeline. The rest of its pairs arrive without a
    // first pair and must give nothing.
    reset_edge = -1;
    for (int r = 0; r < records; r++) begin
      if (reset_inside[r]) begin
        reset_edge = start_edge[r] + RESET_OFFSET;
        for (int earlier = 0; earlier <= r; earlier++) begin
          cut_edge[earlier] = reset_edge;
        end
      end
    end

    reset_n = 1'b1;
    pair_valid = 1'b0;
    pair_first = 1'b0;
    #1;
    reset_n = 1'b0;
    while (upcoming < end_edge) begin
      @(negedge clk);
      if (upcoming == 5 || upcoming == reset_edge + RESET_EDGES) begin
        reset_n = 1'b1;
      end
      if (upcoming == reset_edge) begin
        reset_n = 1'b0;
      end
      if (reset_n) begin
        check();
        check_gate();
      end
      drive();
      upcoming++;
    end

    if (u_dut.enable !== 1'b0) begin
      fail("pipeline enable still on at the end");
    end
    if (driven != records * PAIRS || checked != expected_bins()) begin
      fail($sformatf("drove %0d pairs and checked %0d bins", driven, checked));
    end

    $display("fft: %0d records, %0d bins compared, %0d idle clock checks, %0d errors",
             records, checked, gate_checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
