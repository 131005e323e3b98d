// Lane unit bench: replays the generated stimulus and checks every output edge by edge
`timescale 1ns / 1ps

module lane_tb;

  localparam int LANE = 2;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;

  logic        bin_valid;
  logic        bin_first;
  logic [9:0]  bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic [7:0]  bin_sweep;
  logic        result_valid;
  logic [63:0] result_word;
  logic        result_ready;
  logic        frozen_valid;
  logic        frozen;
  logic [7:0]  frozen_sweep;
  logic        table_write;
  logic [4:0]  table_entry;
  logic        table_enable;
  logic [9:0]  table_start;
  logic [10:0] table_read_data;
  logic        commit_request;
  logic        commit_busy;
  logic        commit_pending;
  logic [31:0] reject_mask;
  logic        freeze;
  logic [4:0]  power_shift;
  logic        boundary_frozen;
  logic        spectrum_read;
  logic [8:0]  spectrum_address;
  logic [31:0] spectrum_data;
  logic        spectrum_done;

  always #5 clk = !clk;

  ofdr_lane #(.LANE(LANE)) dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_index        (bin_index),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .bin_sweep        (bin_sweep),
    .result_valid     (result_valid),
    .result_word      (result_word),
    .result_ready     (result_ready),
    .frozen_valid     (frozen_valid),
    .frozen           (frozen),
    .frozen_sweep     (frozen_sweep),
    .table_write      (table_write),
    .table_entry      (table_entry),
    .table_enable     (table_enable),
    .table_start      (table_start),
    .table_read_data  (table_read_data),
    .commit_request   (commit_request),
    .commit_busy      (commit_busy),
    .commit_pending   (commit_pending),
    .reject_mask      (reject_mask),
    .freeze           (freeze),
    .power_shift      (power_shift),
    .boundary_frozen  (boundary_frozen),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_data    (spectrum_data),
    .spectrum_done    (spectrum_done)
  );

  // Expected streams
  int expected_result_edge [$];
  logic [63:0] expected_result_word [$];
  int expected_read_edge [$];
  logic [31:0] expected_read_data [$];
  int expected_frozen_edge [$];
  logic [8:0] expected_frozen_value [$];
  int expected_status_edge [$];
  logic [45:0] expected_status_value [$];

  int passed = 0;
  int failed = 0;
  int collisions = 0;
  int gated_edges = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH %s", message);
    end
  endtask

  task automatic load_expected(input string directory);
    int file;
    int edge_number;
    logic [63:0] word;
    logic [31:0] data;
    logic [8:0] report;
    logic [45:0] status;

    file = $fopen({directory, "/results.txt"}, "r");
    while ($fscanf(file, "%d %h", edge_number, word) == 2) begin
      expected_result_edge.push_back(edge_number);
      expected_result_word.push_back(word);
    end
    $fclose(file);

    file = $fopen({directory, "/reads.txt"}, "r");
    while ($fscanf(file, "%d %h", edge_number, data) == 2) begin
      expected_read_edge.push_back(edge_number);
      expected_read_data.push_back(data);
    end
    $fclose(file);

    file = $fopen({directory, "/frozen.txt"}, "r");
    while ($fscanf(file, "%d %h", edge_number, report) == 2) begin
      expected_frozen_edge.push_back(edge_number);
      expected_frozen_value.push_back(report);
    end
    $fclose(file);

    file = $fopen({directory, "/status.txt"}, "r");
    while ($fscanf(file, "%d %h", edge_number, status) == 2) begin
      expected_status_edge.push_back(edge_number);
      expected_status_value.push_back(status);
    end
    $fclose(file);
  endtask

  // Outputs as the receiver samples them at edge_number
  task automatic check_edge(input int edge_number);
    logic [45:0] status;

    if (result_valid && result_ready) begin
      if (expected_result_word.size() == 0) begin
        fail($sformatf("edge %0d: unexpected result %016h", edge_number, result_word));
      end else begin
        if (expected_result_edge[0] != edge_number || expected_result_word[0] != result_word) begin
          fail($sformatf("edge %0d: result %016h, expected %016h at edge %0d", edge_number,
                         result_word, expected_result_word[0], expected_result_edge[0]));
        end else begin
          passed++;
        end
        void'(expected_result_edge.pop_front());
        void'(expected_result_word.pop_front());
      end
    end

    if (spectrum_done) begin
      if (expected_read_data.size() == 0) begin
        fail($sformatf("edge %0d: unexpected spectrum read %08h", edge_number, spectrum_data));
      end else begin
        if (expected_read_edge[0] != edge_number || expected_read_data[0] != spectrum_data) begin
          fail($sformatf("edge %0d: spectrum read %08h, expected %08h at edge %0d", edge_number,
                         spectrum_data, expected_read_data[0], expected_read_edge[0]));
        end else begin
          passed++;
        end
        void'(expected_read_edge.pop_front());
        void'(expected_read_data.pop_front());
      end
    end

    if (frozen_valid) begin
      if (expected_frozen_value.size() == 0) begin
        fail($sformatf("edge %0d: unexpected frozen report", edge_number));
      end else begin
        if (expected_frozen_edge[0] != edge_number
            || expected_frozen_value[0] != {frozen, frozen_sweep}) begin
          fail($sformatf("edge %0d: frozen report %03h, expected %03h at edge %0d", edge_number,
                         {frozen, frozen_sweep}, expected_frozen_value[0], expected_frozen_edge[0]));
        end else begin
          passed++;
        end
        void'(expected_frozen_edge.pop_front());
        void'(expected_frozen_value.pop_front());
      end
    end

    status = {commit_busy, commit_pending, boundary_frozen, reject_mask, table_read_data};
    while (expected_status_edge.size() != 0 && expected_status_edge[0] == edge_number) begin
      if (expected_status_value[0] != status) begin
        fail($sformatf("edge %0d: status %012h, expected %012h", edge_number, status,
                       expected_status_value[0]));
      end else begin
        passed++;
      end
      void'(expected_status_edge.pop_front());
      void'(expected_status_value.pop_front());
    end
  endtask

  // Reads of a word that port A writes in the same edge
  always @(posedge clk) begin
    if (dut.u_spectrum_port.collision) begin
      collisions++;
    end
    if (reset_n && !dut.pipeline_enable) begin
      gated_edges++;
    end
  end

  // +while_pending=write or +while_pending=commit adds one table write or
  // commit at the first edge with a commit pending, and write_in_check or
  // commit_in_check at the first edge of a commit check. These are bad
  // inputs that the commit checker must refuse.
  string while_pending;
  bit    bad_input_sent = 1'b0;

  // +ready_unknown drives result_ready unknown at edge 2000, a bad input
  // for the hand-over checker that only a four-state simulator shows
  bit    ready_unknown;

  initial begin
    string directory;
    int stimulus;
    int edge_number;
    int fields;
    logic [15:0] values [16];

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "build/units/lane/cases";
    end
    if (!$value$plusargs("while_pending=%s", while_pending)) begin
      while_pending = "";
    end
    ready_unknown = $test$plusargs("ready_unknown");
    load_expected(directory);
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");

    {bin_valid, bin_first, bin_index, bin_re, bin_im, bin_sweep} = '0;
    {table_write, table_entry, table_enable, table_start, commit_request} = '0;
    {freeze, power_shift, spectrum_read, spectrum_address} = '0;
    result_ready = 1'b1;

    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    edge_number = 0;
    forever begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       values[0], values[1], values[2], values[3], values[4], values[5],
                       values[6], values[7], values[8], values[9], values[10], values[11],
                       values[12], values[13], values[14], values[15]);
      if (fields != 16) begin
        break;
      end
      bin_valid = values[0][0];
      bin_first = values[1][0];
      bin_index = values[2][9:0];
      bin_re = values[3];
      bin_im = values[4];
      bin_sweep = values[5][7:0];
      table_write = values[6][0];
      table_entry = values[7][4:0];
      table_enable = values[8][0];
      table_start = values[9][9:0];
      commit_request = values[10][0];
      freeze = values[11][0];
      power_shift = values[12][4:0];
      spectrum_read = values[13][0];
      spectrum_address = values[14][8:0];
      result_ready = values[15][0];
      if (ready_unknown && edge_number == 2000) begin
        result_ready = 1'bx;
      end
      if (!bad_input_sent && ((commit_pending && while_pending == "write")
                              || (commit_busy && while_pending == "write_in_check"))) begin
        table_write = 1'b1;
        bad_input_sent = 1'b1;
      end
      if (!bad_input_sent && ((commit_pending && while_pending == "commit")
                              || (commit_busy && while_pending == "commit_in_check"))) begin
        commit_request = 1'b1;
        bad_input_sent = 1'b1;
      end
      #1;
      check_edge(edge_number);
      edge_number++;
      @(negedge clk);
    end

    if (expected_result_word.size() != 0) begin
      fail($sformatf("%0d results missing, first expected at edge %0d",
                     expected_result_word.size(), expected_result_edge[0]));
    end
    if (expected_read_data.size() != 0) begin
      fail($sformatf("%0d spectrum reads missing", expected_read_data.size()));
    end
    if (expected_frozen_value.size() != 0) begin
      fail($sformatf("%0d frozen reports missing", expected_frozen_value.size()));
    end
    if (expected_status_value.size() != 0) begin
      fail($sformatf("%0d status checks not reached", expected_status_value.size()));
    end
    if (collisions == 0) begin
      fail("no host read met a port A write of its word");
    end

    $display("edges %0d, pipeline clock off for %0d, read collisions %0d", edge_number,
             gated_edges, collisions);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule
