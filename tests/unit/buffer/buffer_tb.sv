// Unit bench of the sweep buffer, checked edge by edge against the reference
`timescale 1ns / 1ps

module buffer_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        point_valid = 1'b0;
  logic        point_first = 1'b0;
  logic [15:0] point_re = 16'd0;
  logic [15:0] point_im = 16'd0;
  logic        sweep_mark = 1'b0;
  logic [1:0]  point_skips = 2'd0;

  logic        pair_valid;
  logic        pair_first;
  logic [15:0] pair_a_re;
  logic [15:0] pair_a_im;
  logic [15:0] pair_b_re;
  logic [15:0] pair_b_im;
  logic [7:0]  pair_sweep;
  logic        commit_valid;
  logic [7:0]  commit_sweep;
  logic [10:0] commit_count;
  logic [3:0]  commit_rdrop;
  logic [11:0] commit_pdrop;
  logic [11:0] commit_pskip;
  logic [7:0]  last_sweep;
  logic [3:0]  status_rdrop;

  ofdr_buffer u_buffer (.*);

  always #3.846 clk = !clk;

  // expected events
  typedef struct {
    int edge_number;
    int first;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int sweep;
  } pair_t;

  typedef struct {
    int edge_number;
    int sweep;
    int count;
    int rdrop;
    int pdrop;
    int pskip;
  } commit_t;

  pair_t   pairs[$];
  commit_t commits[$];
  int      errors = 0;
  int      checked_pairs = 0;
  int      checked_commits = 0;
  int      expected_last_sweep = 0;
  int      expected_status_rdrop = 0;

  task automatic fail(input int edge_number, input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH edge %0d: %s", edge_number, message);
    end
  endtask

  task automatic load_expected(input string path);
    int    file;
    string kind;
    pair_t pair;
    commit_t commit;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "P") begin
        void'($fscanf(file, "%d %d %h %h %h %h %d", pair.edge_number, pair.first,
                      pair.a_re, pair.a_im, pair.b_re, pair.b_im, pair.sweep));
        pairs.push_back(pair);
      end else begin
        void'($fscanf(file, "%d %d %d %d %d %d", commit.edge_number, commit.sweep,
                      commit.count, commit.rdrop, commit.pdrop, commit.pskip));
        commits.push_back(commit);
      end
    end
    $fclose(file);
    pairs.sort(item) with (item.edge_number);
  endtask

  // outputs as seen by the next register at edge t
  task automatic check_edge(input int edge_number);
    if ($isunknown({pair_valid, pair_first, commit_valid, last_sweep, status_rdrop})) begin
      fail(edge_number, "unknown control output");
    end
    if (pairs.size() > 0 && pairs[0].edge_number < edge_number) begin
      fail(pairs[0].edge_number, "expected pair never presented");
      void'(pairs.pop_front());
    end
    if (pair_valid) begin
      if (pairs.size() == 0 || pairs[0].edge_number != edge_number) begin
        fail(edge_number, "unexpected pair");
      end else begin
        if (pair_first != pairs[0].first[0] || pair_a_re != pairs[0].a_re[15:0] ||
            pair_a_im != pairs[0].a_im[15:0] || pair_b_re != pairs[0].b_re[15:0] ||
            pair_b_im != pairs[0].b_im[15:0] || pair_sweep != pairs[0].sweep[7:0]) begin
          fail(edge_number, $sformatf("pair %0d %h %h %h %h %0d, expected %0d %h %h %h %h %0d",
               pair_first, pair_a_re, pair_a_im, pair_b_re, pair_b_im, pair_sweep,
               pairs[0].first, pairs[0].a_re[15:0], pairs[0].a_im[15:0], pairs[0].b_re[15:0],
               pairs[0].b_im[15:0], pairs[0].sweep));
        end
        checked_pairs++;
        void'(pairs.pop_front());
      end
    end

    if (commits.size() > 0 && commits[0].edge_number < edge_number) begin
      fail(commits[0].edge_number, "expected commit never reported");
      void'(commits.pop_front());
    end
    if (commit_valid) begin
      if (commits.size() == 0 || commits[0].edge_number != edge_number) begin
        fail(edge_number, "unexpected commit");
      end else begin
        if (commit_sweep != commits[0].sweep[7:0] || commit_count != commits[0].count[10:0] ||
            commit_rdrop != commits[0].rdrop[3:0] || commit_pdrop != commits[0].pdrop[11:0] ||
            commit_pskip != commits[0].pskip[11:0]) begin
          fail(edge_number, $sformatf("commit %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
               commit_sweep, commit_count, commit_rdrop, commit_pdrop, commit_pskip,
               commits[0].sweep, commits[0].count, commits[0].rdrop, commits[0].pdrop,
               commits[0].pskip));
        end
        expected_last_sweep = commits[0].sweep;
        expected_status_rdrop = commits[0].rdrop;
        checked_commits++;
        void'(commits.pop_front());
      end
    end

    if (last_sweep != expected_last_sweep[7:0]) begin
      fail(edge_number, $sformatf("last_sweep %0d, expected %0d", last_sweep,
           expected_last_sweep));
    end
    if (status_rdrop != expected_status_rdrop[3:0]) begin
      fail(edge_number, $sformatf("status_rdrop %0d, expected %0d", status_rdrop,
           expected_status_rdrop));
    end
  endtask

  initial begin
    string directory;
    int    stimulus;
    int    edge_number;
    int    next_edge;
    int    valid;
    int    first;
    int    re;
    int    im;
    int    mark;
    int    skips;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = ".";
    end
    load_expected({directory, "/expected.txt"});
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot open the stimulus");
    end

    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // the next line of the stimulus is applied ahead of its edge
    edge_number = 0;
    while ($fscanf(stimulus, "%d %d %d %h %h %d %d", next_edge, valid, first, re, im, mark,
                   skips) == 7) begin
      while (edge_number <= next_edge) begin
        check_edge(edge_number);
        if (edge_number == next_edge) begin
          point_valid = valid[0];
          point_first = first[0];
          point_re = re[15:0];
          point_im = im[15:0];
          sweep_mark = mark[0];
          point_skips = skips[1:0];
        end else begin
          point_valid = 1'b0;
          point_first = 1'b0;
          sweep_mark = 1'b0;
          point_skips = 2'd0;
        end
        @(negedge clk);
        edge_number++;
      end
    end
    $fclose(stimulus);

    if (pairs.size() != 0 || commits.size() != 0) begin
      fail(edge_number, $sformatf("%0d pairs and %0d commits left over", pairs.size(),
           commits.size()));
    end
    $display("checked %0d commits and %0d pairs over %0d edges", checked_commits,
             checked_pairs, edge_number);
    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1, "buffer bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
