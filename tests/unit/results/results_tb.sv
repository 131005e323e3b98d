// Unit bench of the result stream, checked edge by edge against the reference
`timescale 1ns / 1ps

module results_tb;

  localparam int LANES = 4;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             commit_valid = 1'b0;
  logic [7:0]       commit_sweep = 8'd0;
  logic [10:0]      commit_count = 11'd0;
  logic [3:0]       commit_rdrop = 4'd0;
  logic [11:0]      commit_pdrop = 12'd0;
  logic [11:0]      commit_pskip = 12'd0;
  logic [3:0]       result_valid = 4'd0;
  logic [3:0][63:0] result_word = '0;
  logic [3:0]       result_ready;
  logic [3:0]       frozen_valid = 4'd0;
  logic [3:0]       frozen = 4'd0;
  logic [3:0][7:0]  frozen_sweep = '0;
  logic             res_valid;
  logic [63:0]      res_data;

  ofdr_results u_results (.*);

  always #3.846 clk = !clk;

  typedef struct {
    int         edge_number;
    int         lane;
    int         sweep;
    int         count;
    int         rdrop;
    int         pdrop;
    int         pskip;
    logic [63:0] word;
  } event_t;

  event_t      commit_events[$];
  event_t      frozen_events[$];
  event_t      lane_words[LANES][$];
  event_t      expected[$];
  int          end_edge;
  int          errors = 0;
  int          checked = 0;

  task automatic fail(input int edge_number, input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH edge %0d: %s", edge_number, message);
    end
  endtask

  task automatic load(input string directory);
    int     file;
    string  kind;
    event_t item;
    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the stimulus");
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      item = '{default: 0};
      if (kind == "C") begin
        void'($fscanf(file, "%d %d %d %d %d %d", item.edge_number, item.sweep, item.count,
                      item.rdrop, item.pdrop, item.pskip));
        commit_events.push_back(item);
      end else if (kind == "F") begin
        void'($fscanf(file, "%d %d %d %d", item.edge_number, item.lane, item.sweep,
                      item.count));
        frozen_events.push_back(item);
      end else if (kind == "R") begin
        void'($fscanf(file, "%d %d %h", item.edge_number, item.lane, item.word));
        lane_words[item.lane].push_back(item);
      end else begin
        void'($fscanf(file, "%d", end_edge));
      end
    end
    $fclose(file);
    commit_events.sort(entry) with (entry.edge_number);
    frozen_events.sort(entry) with (entry.edge_number);

    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the expected words");
    end
    item = '{default: 0};
    while ($fscanf(file, "%d %h", item.edge_number, item.word) == 2) begin
      expected.push_back(item);
    end
    $fclose(file);
  endtask

  task automatic check_edge(input int edge_number);
    if ($isunknown({res_valid, res_data, result_ready})) begin
      fail(edge_number, "unknown output");
    end
    if (expected.size() > 0 && expected[0].edge_number < edge_number) begin
      fail(expected[0].edge_number, $sformatf("word %h never sent", expected[0].word));
      void'(expected.pop_front());
    end
    if (res_valid) begin
      if (expected.size() == 0 || expected[0].edge_number != edge_number) begin
        fail(edge_number, $sformatf("unexpected word %h", res_data));
      end else begin
        if (res_data != expected[0].word) begin
          fail(edge_number, $sformatf("word %h, expected %h", res_data, expected[0].word));
        end
        checked++;
        void'(expected.pop_front());
      end
    end
  endtask

  initial begin
    string directory;
    logic [3:0] taken;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = ".";
    end
    load(directory);

    // nothing leaves while reset is asserted, whatever the lanes offer
    result_valid = 4'hf;
    commit_valid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (res_valid !== 1'b0) begin
        fail(-1, "res_valid during reset");
      end
    end
    result_valid = 4'd0;
    commit_valid = 1'b0;
    reset_n = 1'b1;

    taken = 4'd0;
    for (int edge_number = 0; edge_number <= end_edge; edge_number++) begin
      check_edge(edge_number);

      // the lanes drop a word taken at the previous edge
      for (int lane = 0; lane < LANES; lane++) begin
        if (taken[lane]) begin
          void'(lane_words[lane].pop_front());
        end
      end

      commit_valid = 1'b0;
      if (commit_events.size() > 0 && commit_events[0].edge_number == edge_number) begin
        commit_valid = 1'b1;
        commit_sweep = commit_events[0].sweep[7:0];
        commit_count = commit_events[0].count[10:0];
        commit_rdrop = commit_events[0].rdrop[3:0];
        commit_pdrop = commit_events[0].pdrop[11:0];
        commit_pskip = commit_events[0].pskip[11:0];
        void'(commit_events.pop_front());
      end

      frozen_valid = 4'd0;
      while (frozen_events.size() > 0 && frozen_events[0].edge_number == edge_number) begin
        frozen_valid[frozen_events[0].lane] = 1'b1;
        frozen[frozen_events[0].lane] = frozen_events[0].count[0];
        frozen_sweep[frozen_events[0].lane] = frozen_events[0].sweep[7:0];
        void'(frozen_events.pop_front());
      end

      for (int lane = 0; lane < LANES; lane++) begin
        result_valid[lane] = lane_words[lane].size() > 0 &&
                             lane_words[lane][0].edge_number <= edge_number;
        result_word[lane] = result_valid[lane] ? lane_words[lane][0].word : 64'd0;
      end
      taken = result_valid & result_ready;

      @(negedge clk);
    end

    if (expected.size() != 0) begin
      fail(end_edge, $sformatf("%0d words never sent", expected.size()));
    end
    $display("checked %0d words over %0d edges", checked, end_edge);
    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1, "results bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
