`timescale 1ns / 1ps

// Result stream checker against a case's expected words
module ofdr_result_checker
  import ofdr_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_valid,
  input  logic        adc_sweep,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  bit          run_done,
  output int          error_count,
  output logic        check_done
);

  localparam int SHOWN_FAILURES = 40;

  // Sweep numbers start again from 0 after every rst_n, so a key is
  // (epoch * 256 + sweep) * 4 + lane, where epoch counts the assertions of
  // rst_n from 0. A slot is key * 3 + variant (0 '-', 1 a, 2 b).
  localparam int EPOCHS = 8;
  localparam int KEYS = EPOCHS * 256 * 4;
  localparam int SLOTS = KEYS * 3;

  string test_name = "";
  string case_dir = "tests/cases";
  bit    expect_nothing = 1'b0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= SHOWN_FAILURES) begin
      $display("FAIL %s", message);
    end else if (error_count == SHOWN_FAILURES + 1) begin
      $display("FAIL (further failures of the result stream are counted only)");
    end
  endtask

  function automatic string describe(input logic [63:0] word);
    if (word[63:62] == 2'b01) begin
      return $sformatf("%016h (result sweep %0d lane %0d entry %0d pos %0d power %0d zero %0d index %0d start %0d)",
                       word, word[61:54], word[53:52], word[51:47], word[46:32], word[31:16], word[15],
                       word[14:10], word[9:0]);
    end
    if (word[63:62] == 2'b10) begin
      return $sformatf("%016h (trailer sweep %0d count %0d frozen %04b rdrop %0d pdrop %0d pskip %0d)",
                       word, word[61:54], word[53:43], word[42:39], word[38:35], word[34:23], word[22:11]);
    end
    return $sformatf("%016h (kind %02b)", word, word[63:62]);
  endfunction

  // Word lists are linked lists in one store, because Verilator loses
  // pushes into an array of queues indexed by a variable. Lists 0 to
  // SLOTS-1 hold the expected words, the next KEYS the received words of
  // keys with two outcomes.
  localparam int LISTS = SLOTS + KEYS;

  logic [63:0] word_store [$];
  int          word_edge [$];
  int          word_next [$];
  int          list_head [LISTS];
  int          list_tail [LISTS];
  int          list_length [LISTS];

  bit          variant_present [SLOTS];
  int          frozen_expected [SLOTS];
  bit          key_has_variants [KEYS];
  bit          key_cut [KEYS];

  int          trailer_edges [$];
  logic [63:0] trailer_words [$];
  logic [63:0] trailer_masks [$];

  int commit_sweeps [$];
  int commit_edges [$];
  int reset_edges [$];
  int meta_latency = -1;
  int frontend_latency = -1;
  int handover_limit = -1;

  task automatic clear_expected();
    for (int i = 0; i < LISTS; i++) begin
      list_head[i] = -1;
      list_tail[i] = -1;
      list_length[i] = 0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      variant_present[i] = 1'b0;
      frozen_expected[i] = -1;
    end
    for (int i = 0; i < KEYS; i++) begin
      key_has_variants[i] = 1'b0;
      key_cut[i] = 1'b0;
    end
  endtask

  // The edge is the result's ready edge for an expected word and the
  // arrival edge for a received one.
  task automatic append(input int list, input logic [63:0] word, input int edge_number);
    int index;
    index = word_store.size();
    word_store.push_back(word);
    word_edge.push_back(edge_number);
    word_next.push_back(-1);
    if (list_head[list] < 0) begin
      list_head[list] = index;
    end else begin
      word_next[list_tail[list]] = index;
    end
    list_tail[list] = index;
    list_length[list]++;
  endtask

  function automatic int variant_index(input string variant);
    if (variant == "-") begin
      return 0;
    end
    if (variant == "a") begin
      return 1;
    end
    if (variant == "b") begin
      return 2;
    end
    return -1;
  endfunction

  task automatic load_resets(input string path);
    int         file;
    string      line;
    word_list_t words;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      words = split_words(line);
      if (words.size() == 3 && words[0] == "clk" && is_decimal(words[1])) begin
        reset_edges.push_back(words[1].atoi());
      end
    end
    $fclose(file);
  endtask

  // the epoch of an edge: rst_n assertions at or before it, less one
  function automatic int epoch_at(input int edge_number);
    int count;
    count = 0;
    foreach (reset_edges[i]) begin
      if (reset_edges[i] <= edge_number) begin
        count++;
      end
    end
    return count - 1;
  endfunction

  function automatic string key_name(input int key);
    return $sformatf("sweep %0d lane %0d (epoch %0d)", (key / 4) % 256, key % 4, key / 1024);
  endfunction

  // R and F lines wait for their record's T line, whose edge gives the epoch
  typedef struct {
    bit          frozen_line;
    int          sweep;
    int          lane;
    int          variant;
    logic [63:0] value;
    int          ready;
  } held_line_t;

  held_line_t held [$];

  task automatic place_held(input int epoch, input bit cut);
    int key;
    foreach (held[i]) begin
      key = (epoch * 256 + held[i].sweep) * 4 + held[i].lane;
      key_cut[key] = cut;
      variant_present[key * 3 + held[i].variant] = 1'b1;
      if (held[i].variant != 0) begin
        key_has_variants[key] = 1'b1;
      end
      if (held[i].frozen_line) begin
        frozen_expected[key * 3 + held[i].variant] = int'(held[i].value);
      end else begin
        append(key * 3 + held[i].variant, held[i].value, held[i].ready);
      end
    end
    held.delete();
  endtask

  task automatic load_expected(input string path);
    int          file;
    string       line;
    word_list_t  words;
    int          line_number;
    int          sweep;
    int          lane;
    int          variant;
    int          epoch;
    bit          readable;
    held_line_t  entry;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      words = split_words(line);
      if (words.size() == 0) begin
        continue;
      end
      if (words[0] == "T") begin
        if (words.size() != 4 || !is_decimal(words[1]) || !is_hex(words[2]) || !is_hex(words[3])) begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          continue;
        end
        if (trailer_edges.size() > 0 && words[1].atoi() <= trailer_edges[trailer_edges.size() - 1]) begin
          fail($sformatf("%s line %0d: trailer edges must rise", path, line_number));
        end
        trailer_edges.push_back(words[1].atoi());
        trailer_words.push_back(hex_value(words[2]));
        trailer_masks.push_back(hex_value(words[3]));
        epoch = epoch_at(words[1].atoi());
        if (epoch < 0 || epoch >= EPOCHS) begin
          fail($sformatf("%s line %0d: trailer edge outside epochs 0 to %0d", path, line_number, EPOCHS - 1));
          held.delete();
        end else begin
          place_held(epoch, 1'b0);
        end
        continue;
      end

      // a record cut by rst_n at this edge: its words may stop after any of them
      if (words[0] == "C") begin
        epoch = words.size() == 2 && is_decimal(words[1]) ? epoch_at(words[1].atoi() - 1) : -1;
        if (epoch < 0 || epoch >= EPOCHS) begin
          fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
          held.delete();
        end else begin
          place_held(epoch, 1'b1);
        end
        continue;
      end
      readable = ((words[0] == "R" && words.size() == 6 && is_decimal(words[5]))
                  || (words[0] == "F" && words.size() == 5))
                 && is_decimal(words[1]) && is_decimal(words[2]) && is_hex(words[4]);
      if (readable) begin
        sweep = words[1].atoi();
        lane = words[2].atoi();
        variant = variant_index(words[3]);
        readable = sweep >= 0 && sweep < 256 && lane >= 0 && lane < 4 && variant >= 0
                   && !(words[0] == "F" && variant == 0);
      end
      if (!readable) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      entry.frozen_line = words[0] == "F";
      entry.sweep = sweep;
      entry.lane = lane;
      entry.variant = variant;
      entry.value = entry.frozen_line ? 64'(words[4].atoi()) : hex_value(words[4]);
      entry.ready = entry.frozen_line ? -1 : words[5].atoi();
      held.push_back(entry);
    end
    $fclose(file);
    if (held.size() > 0) begin
      fail($sformatf("%s: %0d result lines after the last trailer", path, held.size()));
    end
    for (int i = 0; i < KEYS; i++) begin
      if (key_has_variants[i] && variant_present[i * 3]) begin
        fail($sformatf("%s: %s has both fixed and variant lines", path, key_name(i)));
      end
      if (key_has_variants[i] && key_cut[i]) begin
        fail($sformatf("%s: %s is cut by rst_n and has two outcomes", path, key_name(i)));
      end
    end
  endtask

  task automatic load_meta(input string path);
    int         file;
    string      line;
    word_list_t words;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      words = split_words(line);
      if (words.size() == 3 && words[0] == "commit" && is_decimal(words[1]) && is_decimal(words[2])
          && words[1].atoi() < 256) begin
        commit_sweeps.push_back(words[1].atoi());
        commit_edges.push_back(words[2].atoi());
      end else if (words.size() == 2 && words[0] == "latency" && is_decimal(words[1])) begin
        meta_latency = words[1].atoi();
      end else if (words.size() == 2 && words[0] == "frontend_latency" && is_decimal(words[1])) begin
        frontend_latency = words[1].atoi();
      end else if (words.size() == 2 && words[0] == "handover_limit" && is_decimal(words[1])) begin
        handover_limit = words[1].atoi();
      end
    end
    $fclose(file);
  endtask

  // received words
  int          fixed_cursor [KEYS];
  int          fixed_position [KEYS];
  bit          key_mismatch [KEYS];

  // Trailers are kept in arrival order and, for the frozen bits, by epoch
  // and sweep number.
  int          received_trailer_edge [EPOCHS * 256];
  logic [63:0] received_trailer_word [EPOCHS * 256];
  int          arrival_edges [$];
  logic [63:0] arrival_words [$];
  int          next_trailer = 0;
  int          mark_edges [$];

  task automatic clear_received();
    for (int i = 0; i < KEYS; i++) begin
      fixed_cursor[i] = -1;
      fixed_position[i] = 0;
      key_mismatch[i] = 1'b0;
    end
    for (int i = 0; i < EPOCHS * 256; i++) begin
      received_trailer_edge[i] = -1;
      received_trailer_word[i] = '0;
    end
  endtask

  initial begin
    error_count = 0;
    check_done = 1'b0;
    clear_expected();
    clear_received();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if (test_name == "reset_overlap") begin
      judge_overlap = 1'b1;
      load_overlap_results({case_dir, "/reset_overlap/results.txt"});
    end else if (test_name == "reset_phases" || test_name == "scan_reset" || test_name == "") begin
      expect_nothing = 1'b1;
    end else begin
      load_resets({case_dir, "/", test_name, "/resets.txt"});
      load_expected({case_dir, "/", test_name, "/expected.txt"});
      load_meta({case_dir, "/", test_name, "/meta.txt"});
    end
  end

  // whether the received words of a key start the expected list of a slot
  function automatic bit prefix_matches(input int slot, input int key);
    int expected;
    int received;
    if (!variant_present[slot] || list_length[SLOTS + key] > list_length[slot]) begin
      return 1'b0;
    end
    expected = list_head[slot];
    received = list_head[SLOTS + key];
    while (received >= 0) begin
      if (word_store[received] !== word_store[expected]) begin
        return 1'b0;
      end
      received = word_next[received];
      expected = word_next[expected];
    end
    return 1'b1;
  endfunction

  // hand-over: edges from a lane's result ready to its word on the stream
  localparam int HANDOVER_BINS = 16;

  int handover_count [HANDOVER_BINS];
  int handover_largest = -1;
  int handover_smallest = -1;
  int handover_words = 0;

  task automatic measure_handover(input int ready, input int arrival, input logic [63:0] word);
    int edges;
    edges = arrival - ready;
    handover_words++;
    if (handover_largest < 0 || edges > handover_largest) begin
      handover_largest = edges;
    end
    if (handover_smallest < 0 || edges < handover_smallest) begin
      handover_smallest = edges;
    end
    if (edges >= 0 && edges < HANDOVER_BINS) begin
      handover_count[edges]++;
    end
    if (handover_limit < 0 || edges > handover_limit) begin
      fail($sformatf("edge %0d: %s sent %0d edges after its result was ready at edge %0d, limit %0d", arrival,
                     describe(word), edges, ready, handover_limit));
    end
  endtask

  // the epoch in which words arrive, counted from the rst_n input
  int epoch = -1;
  bit epoch_in_reset = 1'b0;

  task automatic take_result(input int edge_number, input logic [63:0] word);
    int key;
    int slot;
    key = ((epoch % EPOCHS) * 256 + int'(word[61:54])) * 4 + int'(word[53:52]);
    slot = key * 3;
    if (expect_nothing) begin
      fail($sformatf("edge %0d: unexpected word %s", edge_number, describe(word)));
    end else if (key_has_variants[key]) begin
      append(SLOTS + key, word, edge_number);
      if (!key_mismatch[key] && !prefix_matches(slot + 1, key) && !prefix_matches(slot + 2, key)) begin
        key_mismatch[key] = 1'b1;
        fail($sformatf("edge %0d: %s follows neither outcome of %s", edge_number, describe(word),
                       key_name(key)));
      end
    end else if (fixed_position[key] < list_length[slot]) begin
      fixed_cursor[key] = fixed_position[key] == 0 ? list_head[slot] : word_next[fixed_cursor[key]];
      if (word !== word_store[fixed_cursor[key]]) begin
        fail($sformatf("edge %0d: got %s", edge_number, describe(word)));
        fail($sformatf("edge %0d: expected %s, word %0d of %s", edge_number,
                       describe(word_store[fixed_cursor[key]]), fixed_position[key], key_name(key)));
      end else begin
        measure_handover(word_edge[fixed_cursor[key]], edge_number, word);
      end
      fixed_position[key]++;
    end else begin
      fail($sformatf("edge %0d: extra word %s in epoch %0d", edge_number, describe(word), epoch));
    end
  endtask

  // Every trailer counts for the figures, also one at a wrong edge.
  task automatic take_trailer(input int edge_number, input logic [63:0] word);
    int sweep;
    sweep = (epoch % EPOCHS) * 256 + int'(word[61:54]);
    received_trailer_edge[sweep] = edge_number;
    received_trailer_word[sweep] = word;
    arrival_edges.push_back(edge_number);
    arrival_words.push_back(word);
    if (expect_nothing || next_trailer >= trailer_edges.size()
        || trailer_edges[next_trailer] != edge_number) begin
      fail($sformatf("edge %0d: unexpected trailer %s", edge_number, describe(word)));
      return;
    end
    if (((word ^ trailer_words[next_trailer]) & ~trailer_masks[next_trailer]) !== '0) begin
      fail($sformatf("edge %0d: got trailer %s", edge_number, describe(word)));
      fail($sformatf("edge %0d: expected %s mask %016h", edge_number,
                     describe(trailer_words[next_trailer]), trailer_masks[next_trailer]));
    end
    next_trailer++;
  endtask

  // Outputs are taken at the falling edge, which is what edge t registers.
  int  edge_count = -1;
  bit  reset_seen = 1'b0;
  bit  reset_released = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (!run_done) begin
      check_edge(edge_count + 1);
    end
  end

  task automatic check_edge(input int edge_number);
    bit trailer_due;
    if (rst_n !== 1'b1 && !epoch_in_reset) begin
      epoch++;
    end
    epoch_in_reset = rst_n !== 1'b1;
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (rst_n === 1'b1 && reset_seen) begin
      reset_released = 1'b1;
    end
    if (!reset_seen) begin
      return;
    end

    if (reset_released && ($isunknown(res_valid) || $isunknown(res_data))) begin
      fail($sformatf("edge %0d: res_valid %b or res_data %016h unknown", edge_number, res_valid, res_data));
    end
    if (rst_n !== 1'b1 && res_valid !== 1'b0) begin
      fail($sformatf("edge %0d: res_valid %b while rst_n is low", edge_number, res_valid));
    end

    if (adc_valid === 1'b1 && adc_sweep === 1'b1) begin
      mark_edges.push_back(edge_number);
    end
    if (judge_overlap) begin
      judge_edge(edge_number);
      return;
    end

    trailer_due = next_trailer < trailer_edges.size() && trailer_edges[next_trailer] == edge_number;
    if (res_valid === 1'b1) begin
      if (res_data[63:62] == 2'b10) begin
        take_trailer(edge_number, res_data);
        trailer_due = 1'b0;
      end else if (res_data[63:62] == 2'b01) begin
        take_result(edge_number, res_data);
      end else begin
        fail($sformatf("edge %0d: word of unknown kind %s", edge_number, describe(res_data)));
      end
    end
    if (trailer_due) begin
      fail($sformatf("edge %0d: no trailer, expected %s", edge_number, describe(trailer_words[next_trailer])));
      next_trailer++;
    end
  endtask

  // reset_overlap: the bench repeats one full sweep, 1,024 samples from
  // mark to mark at one point a sample, so every record is full and the
  // checker places its commit, trailer and results from the ports alone.
  // Gate results are compared with the model's words for that sweep.
  bit          judge_overlap = 1'b0;
  int          overlap_shift = -1;
  int          overlap_bin0 = -1;
  int          overlap_ready = -1;
  logic [63:0] reference_word [4][32];
  int          reference_count [4];

  task automatic load_overlap_results(input string path);
    int         file;
    string      line;
    word_list_t words;
    int         lane;
    for (int k = 0; k < 4; k++) begin
      reference_count[k] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      words = split_words(line);
      if (words.size() == 2 && is_decimal(words[1])) begin
        case (words[0])
          "shift":              overlap_shift = words[1].atoi();
          "latency":            meta_latency = words[1].atoi();
          "frontend_latency":   frontend_latency = words[1].atoi();
          "bin0_delay":         overlap_bin0 = words[1].atoi();
          "ready_after_commit": overlap_ready = words[1].atoi();
          "handover_limit":     handover_limit = words[1].atoi();
          default:              fail($sformatf("%s: cannot read '%s'", path, line));
        endcase
      end else if (words.size() == 4 && words[0] == "result" && is_decimal(words[1]) && is_hex(words[3])) begin
        lane = words[1].atoi();
        if (lane < 0 || lane > 3 || reference_count[lane] == 32) begin
          fail($sformatf("%s: cannot place '%s'", path, line));
        end else begin
          reference_word[lane][reference_count[lane]] = hex_value(words[3]);
          reference_count[lane]++;
        end
      end else if (words.size() > 0) begin
        fail($sformatf("%s: cannot read '%s'", path, line));
      end
    end
    $fclose(file);
    if (overlap_shift < 0 || meta_latency < 0 || frontend_latency < 0 || overlap_bin0 < 0 || overlap_ready < 0
        || handover_limit < 0 || reference_count[0] == 0) begin
      fail($sformatf("%s lacks a setting or the results", path));
    end
  endtask

  // records of the current rst_n interval
  int  record_mark [$];
  int  record_commit [$];
  int  record_sweep [$];
  bit  record_committed [$];
  bit  record_gates [$];
  bit  record_short_history [$];
  int  record_cursor [$][4];
  int  release_edge = -1;
  int  accepted_count = 0;
  int  gates_from_boundary = -1;
  bit  judge_in_reset = 1'b1;
  int  judged_trailers = 0;
  int  judged_results = 0;
  int  judged_cut = 0;

  // The bench calls this once its commit of every lane's table has
  // completed: records whose lane boundary is at or after the edge given
  // carry gates until the next rst_n.
  function automatic void expect_gates_from(input int boundary_edge);
    gates_from_boundary = boundary_edge;
  endfunction

  function automatic logic [63:0] overlap_trailer(input int sweep);
    return {2'b10, 8'(sweep), 11'd1024, 43'd0};
  endfunction

  function automatic int committed_record(input int sweep);
    for (int i = 0; i < record_mark.size(); i++) begin
      if (record_committed[i] && record_sweep[i] == sweep) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic judge_result(input int edge_number, input logic [63:0] word);
    int          index;
    int          lane;
    int          cursor;
    int          ready;
    logic [63:0] expected;
    logic [63:0] mask;
    lane = int'(word[53:52]);
    index = committed_record(int'(word[61:54]));
    if (index < 0 || !record_gates[index] || lane > 3) begin
      fail($sformatf("edge %0d: result of no record with gates in this rst_n interval: %s", edge_number,
                     describe(word)));
      return;
    end
    cursor = record_cursor[index][lane];
    if (cursor >= reference_count[lane]) begin
      fail($sformatf("edge %0d: extra result of lane %0d: %s", edge_number, lane, describe(word)));
      return;
    end
    record_cursor[index][lane]++;
    judged_results++;
    expected = reference_word[lane][cursor];
    expected[61:54] = word[61:54];

    // With fewer than four samples ahead of the mark the interpolator
    // still holds zeros from the reset, so only the gate fields compare.
    mask = record_short_history[index] ? 64'hffff_8000_0000_03ff : '1;
    if (((word ^ expected) & mask) !== '0) begin
      fail($sformatf("edge %0d: got %s", edge_number, describe(word)));
      fail($sformatf("edge %0d: expected %s, result %0d of lane %0d", edge_number, describe(expected), cursor, lane));
      return;
    end
    ready = record_commit[index] + overlap_ready + int'(word[9:0]);
    if (edge_number < ready) begin
      fail($sformatf("edge %0d: %s sent before its ready edge %0d", edge_number, describe(word), ready));
    end else begin
      measure_handover(ready, edge_number, word);
    end
  endtask

  task automatic judge_trailer(input int edge_number, input logic [63:0] word);
    int index;
    index = -1;
    for (int i = 0; i < record_mark.size(); i++) begin
      if (record_committed[i] && record_commit[i] + meta_latency == edge_number) begin
        index = i;
      end
    end
    arrival_edges.push_back(edge_number);
    arrival_words.push_back(word);
    if (index < 0) begin
      fail($sformatf("edge %0d: unexpected trailer %s", edge_number, describe(word)));
      return;
    end
    commit_sweeps.push_back(record_sweep[index]);
    commit_edges.push_back(record_commit[index]);
    judged_trailers++;
    if (word !== overlap_trailer(record_sweep[index])) begin
      fail($sformatf("edge %0d: got trailer %s", edge_number, describe(word)));
      fail($sformatf("edge %0d: expected %s", edge_number, describe(overlap_trailer(record_sweep[index]))));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (record_cursor[index][lane] != (record_gates[index] ? reference_count[lane] : 0)) begin
        fail($sformatf("edge %0d: trailer of sweep %0d after %0d results of lane %0d, expected %0d", edge_number,
                       record_sweep[index], record_cursor[index][lane], lane,
                       record_gates[index] ? reference_count[lane] : 0));
      end
    end
  endtask

  task automatic judge_edge(input int edge_number);
    bit trailer_due;
    int cursor_clear [4];
    if (rst_n !== 1'b1) begin
      if (!judge_in_reset) begin
        foreach (record_committed[i]) begin
          if (record_committed[i] && record_commit[i] + meta_latency >= edge_number) begin
            judged_cut++;
          end
        end
      end
      judge_in_reset = 1'b1;
      record_mark.delete();
      record_commit.delete();
      record_sweep.delete();
      record_committed.delete();
      record_gates.delete();
      record_short_history.delete();
      record_cursor.delete();
      accepted_count = 0;
      gates_from_boundary = -1;
      return;
    end
    if (judge_in_reset) begin
      release_edge = edge_number;
      judge_in_reset = 1'b0;
    end

    // a mark accepted from the third edge of the release on opens a record
    if (adc_valid === 1'b1 && adc_sweep === 1'b1 && edge_number >= release_edge + 2) begin
      cursor_clear = '{default: 0};
      record_mark.push_back(edge_number);
      record_commit.push_back(edge_number + frontend_latency + 1023);
      record_sweep.push_back(-1);
      record_committed.push_back(1'b0);
      record_gates.push_back(1'b0);
      record_short_history.push_back(edge_number < release_edge + 4);
      record_cursor.push_back(cursor_clear);
    end
    foreach (record_commit[i]) begin
      if (!record_committed[i] && record_commit[i] == edge_number) begin
        record_committed[i] = 1'b1;
        record_sweep[i] = accepted_count % 256;
        accepted_count++;
        record_gates[i] = gates_from_boundary >= 0 && edge_number + overlap_bin0 >= gates_from_boundary;
      end
    end

    trailer_due = 1'b0;
    foreach (record_commit[i]) begin
      if (record_committed[i] && record_commit[i] + meta_latency == edge_number) begin
        trailer_due = 1'b1;
      end
    end
    if (res_valid === 1'b1) begin
      if (res_data[63:62] == 2'b10) begin
        judge_trailer(edge_number, res_data);
        trailer_due = 1'b0;
      end else if (res_data[63:62] == 2'b01) begin
        judge_result(edge_number, res_data);
      end else begin
        fail($sformatf("edge %0d: word of unknown kind %s", edge_number, describe(res_data)));
      end
    end
    if (trailer_due) begin
      fail($sformatf("edge %0d: no trailer, expected one %0d edges after a commit", edge_number, meta_latency));
    end
  endtask

  // end of run
  task automatic check_variants(input int key);
    int  trailer;
    int  lane;
    int  expected;
    int  received;
    bit  words_equal;
    bit  matched;
    trailer = key / 4;
    lane = key % 4;
    matched = 1'b0;
    for (int variant = 1; variant <= 2; variant++) begin
      if (!variant_present[key * 3 + variant]) begin
        continue;
      end
      words_equal = prefix_matches(key * 3 + variant, key)
                    && list_length[SLOTS + key] == list_length[key * 3 + variant];
      if (words_equal && frozen_expected[key * 3 + variant] >= 0 && received_trailer_edge[trailer] >= 0
          && int'(received_trailer_word[trailer][39 + lane]) != frozen_expected[key * 3 + variant]) begin
        words_equal = 1'b0;
      end
      if (words_equal && !matched) begin
        expected = list_head[key * 3 + variant];
        received = list_head[SLOTS + key];
        while (received >= 0) begin
          measure_handover(word_edge[expected], word_edge[received], word_store[received]);
          received = word_next[received];
          expected = word_next[expected];
        end
      end
      matched = matched | words_equal;
    end
    if (!matched) begin
      fail($sformatf("%s: %0d words and frozen bit %0d match neither outcome (%s)", key_name(key),
                     list_length[SLOTS + key], received_trailer_word[trailer][39 + lane],
                     $sformatf("a: %0d words, b: %0d words", list_length[key * 3 + 1], list_length[key * 3 + 2])));
    end
  endtask

  // the latest commit of this sweep number before the trailer
  function automatic int commit_before(input int sweep, input int edge_number);
    int found;
    found = -1;
    for (int i = 0; i < commit_edges.size(); i++) begin
      if (commit_sweeps[i] == sweep && commit_edges[i] < edge_number && commit_edges[i] > found) begin
        found = commit_edges[i];
      end
    end
    return found;
  endfunction

  task automatic report_figures();
    int  commit;
    int  latency;
    int  largest;
    int  smallest;
    int  count;
    int  mark;
    int  spacing;
    int  trailers;
    bit  missing;
    trailers = arrival_edges.size();
    if (judge_overlap) begin
      $display("NOTE reset_overlap: %0d trailers and %0d gate results judged, %0d records cut by rst_n after their commit",
               judged_trailers, judged_results, judged_cut);
    end
    if (expect_nothing || trailers == 0) begin
      return;
    end
    largest = -1;
    smallest = -1;
    missing = 1'b0;
    for (int i = 0; i < trailers; i++) begin
      commit = commit_before(int'(arrival_words[i][61:54]), arrival_edges[i]);
      if (commit < 0) begin
        missing = 1'b1;
        continue;
      end
      latency = arrival_edges[i] - commit;
      if (largest < 0 || latency > largest) begin
        largest = latency;
      end
      if (smallest < 0 || latency < smallest) begin
        smallest = latency;
      end

      // short records: latency from the closing mark's sample as well
      count = int'(arrival_words[i][53:43]);
      if (count < 1024 && frontend_latency >= 0) begin
        mark = -1;
        foreach (mark_edges[j]) begin
          if (mark_edges[j] + frontend_latency - 1 <= commit) begin
            mark = mark_edges[j];
          end
        end
        if (mark >= 0) begin
          $display("NOTE sweep %0d: %0d points, trailer at edge %0d, %0d edges after its commit, %s",
                   arrival_words[i][61:54], count, arrival_edges[i], latency,
                   $sformatf("%0d after the closing mark's sample at edge %0d", arrival_edges[i] - mark, mark));
        end
      end
    end
    if (missing) begin
      fail("meta.txt has no commit edge for a trailer that arrived");
    end
    if (handover_words > 0) begin
      $display("FIGURE handover_cycles %0d", handover_largest);
      $display("NOTE hand-over of %0d results: %0d to %0d edges, %0d at 3, %0d at 4, %0d at 5", handover_words,
               handover_smallest, handover_largest, handover_count[3], handover_count[4], handover_count[5]);
    end
    if (largest >= 0) begin
      $display("FIGURE latency_cycles %0d", largest);
      if (largest != smallest) begin
        fail($sformatf("latency varies from %0d to %0d edges", smallest, largest));
      end else if (meta_latency >= 0 && largest != meta_latency) begin
        fail($sformatf("latency %0d differs from the model's %0d", largest, meta_latency));
      end
    end
    if (test_name == "workload") begin
      if (trailers < 2) begin
        fail("the workload needs two trailers for sweep_cycles");
      end else begin
        spacing = arrival_edges[trailers - 1] - arrival_edges[0];
        $display("FIGURE sweep_cycles %0d", (spacing + (trailers - 1) / 2) / (trailers - 1));
      end
    end
  endtask

  initial begin
    wait (run_done);
    for (int i = next_trailer; i < trailer_edges.size(); i++) begin
      fail($sformatf("trailer due at edge %0d never came: %s", trailer_edges[i], describe(trailer_words[i])));
    end
    for (int key = 0; key < KEYS; key++) begin
      if (key_has_variants[key]) begin
        check_variants(key);
      end else if (fixed_position[key] < list_length[key * 3] && !key_cut[key]) begin
        fail($sformatf("%s: %0d of %0d words missing, first %s", key_name(key),
                       list_length[key * 3] - fixed_position[key], list_length[key * 3],
                       describe(word_store[fixed_position[key] == 0 ? list_head[key * 3]
                                           : word_next[fixed_cursor[key]]])));
      end
    end
    report_figures();
    check_done = 1'b1;
  end

endmodule
