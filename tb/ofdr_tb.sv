`timescale 1ns / 1ps

// Top-level testbench of the ofdr block
module ofdr_tb;

  import ofdr_tb_pkg::*;

  // block ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        adc_valid = 1'b0;
  logic        adc_sweep = 1'b0;
  logic [13:0] adc_beat_i = '0;
  logic [13:0] adc_beat_q = '0;
  logic [13:0] adc_aux_i = '0;
  logic [13:0] adc_aux_q = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The block is the only subordinate, so its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  ofdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .adc_valid     (adc_valid),
    .adc_sweep     (adc_sweep),
    .adc_beat_i    (adc_beat_i),
    .adc_beat_q    (adc_beat_q),
    .adc_aux_i     (adc_aux_i),
    .adc_aux_q     (adc_aux_q),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // checkers on the ports
  bit   run_done = 1'b0;
  int   checker_errors;
  logic checker_done;
  int   monitor_errors;

  ofdr_result_checker u_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_valid    (adc_valid),
    .adc_sweep    (adc_sweep),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .run_done     (run_done),
    .error_count  (checker_errors),
    .check_done   (checker_done)
  );

  ofdr_ahb_monitor u_monitor (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .error_count   (monitor_errors)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  real   period_ns = 7.692;
  real   hclk_period_ns = 15.43;
  real   clk_drive_ns = 1.5;
  real   hclk_drive_ns = 3.0;
  bit    clocks_running = 1'b0;
  int    errors = 0;

  localparam int SHOWN_FAILURES = 40;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_FAILURES) begin
      $display("FAIL %s", message);
    end else if (errors == SHOWN_FAILURES + 1) begin
      $display("FAIL (further failures of the stimulus side are counted only)");
    end
  endtask

  // Clock periods are whole picoseconds. clk rises only on even and hclk
  // only on odd picoseconds, so bus inputs driven 2 ps after a clk edge
  // never change in the same time step as an hclk edge.
  int clk_half_ps = 3846;
  int hclk_half_ps = 7715;
  int hclk_first_ps = 7715;

  initial begin
    wait (clocks_running);
    forever begin
      #(clk_half_ps / 1000.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(hclk_first_ps / 1000.0);
    hclk = 1'b1;
    forever begin
      #(hclk_half_ps / 1000.0);
      hclk = ~hclk;
    end
  end

  // Edge numbers update at the edge itself. Stimulus reads them after its
  // drive delay, the checkers at the falling edge before the next one.
  int clk_edge = -1;
  int hclk_edge = -1;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
  end

  // reset schedule, as edge intervals [first, end)
  int clk_reset_first [$];
  int clk_reset_end [$];
  int hclk_reset_first [$];
  int hclk_reset_end [$];

  function automatic bit clk_reset_at(input int edge_number);
    for (int i = 0; i < clk_reset_first.size(); i++) begin
      if (edge_number >= clk_reset_first[i] && edge_number < clk_reset_end[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit hclk_reset_at(input int edge_number);
    for (int i = 0; i < hclk_reset_first.size(); i++) begin
      if (edge_number >= hclk_reset_first[i] && edge_number < hclk_reset_end[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ADC samples, one line per clk edge
  logic [57:0] adc_lines [$];

  task automatic apply_sample(input int edge_number);
    logic [57:0] line;
    line = '0;
    if (edge_number >= 0 && edge_number < adc_lines.size()) begin
      line = adc_lines[edge_number];
    end
    adc_valid = line[57];
    adc_sweep = line[56];
    adc_beat_i = line[55:42];
    adc_beat_q = line[41:28];
    adc_aux_i = line[27:14];
    adc_aux_q = line[13:0];
  endtask

  // Inputs for edge t change a fifth of a period after edge t-1.
  task automatic drive_compute_side();
    forever begin
      @(posedge clk);
      #(clk_drive_ns);
      rst_n = !clk_reset_at(clk_edge + 1);
      apply_sample(clk_edge + 1);
    end
  endtask

  task automatic drive_bus_reset();
    forever begin
      @(posedge hclk);
      #(hclk_drive_ns);
      hresetn = !hclk_reset_at(hclk_edge + 1);
    end
  endtask

  // case files
  typedef struct {
    int          edge_number;
    bit          is_wait;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          response;
    bit          check_data;
    logic [31:0] expected;
    int          line_number;
  } host_line_t;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;

  host_line_t host_lines [$];

  task automatic load_adc(input string path);
    int         file;
    string      line;
    word_list_t words;
    int         line_number;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      words = split_words(line);
      if (words.size() != 1 || !is_hex(words[0]) || words[0].len() != 15) begin
        fail($sformatf("%s line %0d: expected 15 hex digits", path, line_number));
        adc_lines.push_back('0);
        continue;
      end
      adc_lines.push_back(58'(hex_value(words[0])));
    end
    $fclose(file);
  endtask

  task automatic load_resets(input string path);
    int         file;
    string      line;
    word_list_t words;
    int         line_number;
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
      if (words.size() != 3 || !is_decimal(words[1]) || !is_decimal(words[2])) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
      end else if (words[0] == "clk") begin
        clk_reset_first.push_back(words[1].atoi());
        clk_reset_end.push_back(words[2].atoi());
      end else if (words[0] == "hclk") begin
        hclk_reset_first.push_back(words[1].atoi());
        hclk_reset_end.push_back(words[2].atoi());
      end else begin
        fail($sformatf("%s line %0d: unknown reset %s", path, line_number, words[0]));
      end
    end
    $fclose(file);
    if (!clk_reset_at(0) || !hclk_reset_at(0)) begin
      fail($sformatf("%s: both resets must be asserted from edge 0", path));
    end
  endtask

  task automatic load_host(input string path);
    int         file;
    string      line;
    word_list_t words;
    int         line_number;
    host_line_t entry;
    bit         readable;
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
      entry = '{default: '0};
      entry.line_number = line_number;
      entry.size = 3'b010;
      readable = is_decimal(words[0]);
      if (readable) begin
        entry.edge_number = words[0].atoi();
      end
      if (readable && words.size() == 2 && words[1] == "WAIT") begin
        entry.is_wait = 1'b1;
        host_lines.push_back(entry);
        continue;
      end
      readable = readable && (words.size() == 6 || words.size() == 7) && (words[1] == "R" || words[1] == "W")
                 && is_hex(words[2]) && is_hex(words[3]);
      if (readable) begin
        entry.write = (words[1] == "W");
        entry.address = 16'(hex_value(words[2]));
        entry.data = 32'(hex_value(words[3]));
        if (words[4] == "OKAY") begin
          entry.response = RESPONSE_OKAY;
        end else if (words[4] == "ERROR") begin
          entry.response = RESPONSE_ERROR;
        end else if (words[4] == "ANY") begin
          entry.response = RESPONSE_ANY;
        end else begin
          readable = 1'b0;
        end
        if (words[5] != "-") begin
          entry.check_data = 1'b1;
          entry.expected = 32'(hex_value(words[5]));
          readable = readable && is_hex(words[5]);
        end
        if (words.size() == 7) begin
          if (words[6].len() == 6 && words[6].substr(0, 4) == "size=" && is_decimal(words[6].substr(5, 5))) begin
            entry.size = 3'(words[6].substr(5, 5).atoi());
          end else begin
            readable = 1'b0;
          end
        end
      end
      if (!readable) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      host_lines.push_back(entry);
    end
    $fclose(file);
  endtask

  // AHB-Lite master

  // Bus outputs are taken at the falling edge, which is what the next
  // rising edge registers.
  logic        bus_ready = 1'b1;
  logic        bus_response = 1'b0;
  logic [31:0] bus_read_data = '0;

  always @(negedge hclk) begin
    bus_ready <= ahb_hreadyout;
    bus_response <= ahb_hresp;
    bus_read_data <= ahb_hrdata;
  end

  localparam int OUTCOME_OKAY = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_ABANDONED = 2;
  localparam int OUTCOME_HUNG = 3;

  // a transfer that waits this many hclk edges is taken as hung
  localparam int HANG_EDGES = 2000;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  int  host_transfers = 0;
  int  address_edge = -1;
  int  host_okay = 0;
  int  host_error = 0;
  int  host_abandoned = 0;
  bit  host_done = 1'b0;
  bit  host_hung = 1'b0;

  task automatic wait_hclk();
    @(posedge hclk);
    #(hclk_drive_ns);
  endtask

  // Between transfers the bus shows in turn an IDLE with the block
  // selected, an IDLE with it deselected, and a NONSEQ write of all ones to
  // CONTROL that is meant for another subordinate. The block must answer
  // each with a zero-wait OKAY and take none of them.
  int idle_pattern = 0;

  task automatic bus_idle();
    ahb_htrans = 2'b00;
    ahb_hsel = idle_pattern % 3 == 0;
    if (idle_pattern % 3 == 2) begin
      ahb_htrans = 2'b10;
      ahb_haddr = ADDRESS_CONTROL;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      ahb_hwdata = '1;
    end
    idle_pattern++;
  endtask

  // Completion bound of a transfer, from the interface document, Bridge
  // timing. The access edge D is at most 6 clk edges after the clk edge
  // before the address phase for a read and 8 for a write. The acknowledge
  // follows at D, D + 2 for a GATE read, D + 6 for a spectrum read that
  // meets the lane's writes and D + 34 for a COMMIT write, and a transfer
  // queued right behind another may wait 5 more edges for the previous
  // acknowledge to fall. The bus side samples the acknowledge at the next
  // hclk edge and completes three hclk edges later.
  localparam int QUEUE_WAIT_EDGES = 5;
  localparam int RESET_CLEARANCE_CLK = 64;
  localparam int RESET_CLEARANCE_HCLK = 32;

  int completion_slack_least = 1 << 30;
  int completion_checked = 0;
  int previous_completion = -10;

  function automatic int acknowledge_lead(input bit write, input logic [15:0] address);
    if (write) begin
      return address == 16'h000C ? 8 + 34 : 8;
    end
    if (address >= 16'h8000) begin
      return 6 + 6;
    end
    if (address >= 16'h1000 && address < 16'h1200) begin
      return 6 + 2;
    end
    return 6;
  endfunction

  // Transfers near a reset may wait for the bridge to settle, so they are
  // judged by the reset checks instead.
  function automatic bit reset_near(input int first_hclk, input int last_hclk);
    int first_clk;
    int last_clk;
    first_clk = clk_edge_before(first_hclk) - RESET_CLEARANCE_CLK;
    last_clk = clk_edge_before(last_hclk) + 1;
    for (int i = 0; i < clk_reset_first.size(); i++) begin
      if (clk_reset_first[i] <= last_clk && clk_reset_end[i] > first_clk) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < hclk_reset_first.size(); i++) begin
      if (hclk_reset_first[i] <= last_hclk && hclk_reset_end[i] > first_hclk - RESET_CLEARANCE_HCLK) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_completion(input bit write, input logic [15:0] address, input int queued_after,
                                  input int first_edge, input int done_edge);
    int lead;
    int limit;
    if (scan_mode !== 1'b0 || reset_near(first_edge, done_edge)) begin
      return;
    end
    lead = acknowledge_lead(write, address);
    if (first_edge <= queued_after + 1) begin
      lead += QUEUE_WAIT_EDGES;
    end
    limit = hclk_edge_after(clk_edge_before(first_edge) + lead) + 3;
    completion_checked++;
    if (limit - done_edge < completion_slack_least) begin
      completion_slack_least = limit - done_edge;
    end
    if (done_edge > limit) begin
      fail($sformatf("%s 0x%04h with its address phase at hclk edge %0d completed at hclk edge %0d, limit %0d",
                     write ? string'("write") : string'("read"), address, first_edge, done_edge, limit));
    end
  endtask

  // One NONSEQ transfer, then IDLE. It starts at the next hclk edge at
  // which hresetn is high and is abandoned when hresetn falls.
  task automatic host_transfer(input bit write, input logic [15:0] address,
                               input logic [31:0] write_data, input logic [2:0] size,
                               output int outcome, output logic [31:0] read_data);
    int waited;
    read_data = '0;
    outcome = OUTCOME_HUNG;
    host_transfers++;

    while (hclk_reset_at(hclk_edge + 1)) begin
      wait_hclk();
    end

    // address phase, held while hready is low
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    forever begin
      wait_hclk();
      if (hclk_reset_at(hclk_edge)) begin
        bus_idle();
        outcome = OUTCOME_ABANDONED;
        host_abandoned++;
        return;
      end
      if (bus_ready === 1'b1) begin
        address_edge = hclk_edge;
        break;
      end
      waited++;
      if (waited > HANG_EDGES) begin
        bus_idle();
        host_hung = 1'b1;
        return;
      end
    end
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;

    // data phase
    waited = 0;
    forever begin
      wait_hclk();
      if (hclk_reset_at(hclk_edge)) begin
        bus_idle();
        outcome = OUTCOME_ABANDONED;
        host_abandoned++;
        return;
      end
      if (bus_ready === 1'b1) begin
        if (bus_response === 1'b0) begin
          outcome = OUTCOME_OKAY;
          host_okay++;
        end else begin
          outcome = OUTCOME_ERROR;
          host_error++;
        end
        read_data = bus_read_data;
        bus_idle();
        check_completion(write, address, previous_completion, address_edge, hclk_edge);
        previous_completion = hclk_edge;
        return;
      end
      waited++;
      if (waited > HANG_EDGES) begin
        bus_idle();
        host_hung = 1'b1;
        return;
      end
    end
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_OKAY:      return "OKAY";
      OUTCOME_ERROR:     return "ERROR";
      OUTCOME_ABANDONED: return "abandoned";
      default:           return "no response";
    endcase
  endfunction

  // name every pending and frozen bit of a STATUS read that differs
  task automatic report_status_bits(input string where, input logic [31:0] got, input logic [31:0] expected);
    for (int lane = 0; lane < 4; lane++) begin
      if (got[lane] !== expected[lane]) begin
        fail($sformatf("%s: lane %0d pending bit %b, expected %b", where, lane, got[lane], expected[lane]));
      end
      if (got[4 + lane] !== expected[4 + lane]) begin
        fail($sformatf("%s: lane %0d frozen bit %b, expected %b", where, lane, got[4 + lane],
                       expected[4 + lane]));
      end
    end
  endtask

  task automatic run_host_file();
    int          outcome;
    logic [31:0] read_data;
    host_line_t  entry;
    string       where;
    for (int i = 0; i < host_lines.size(); i++) begin
      entry = host_lines[i];
      wait (clk_edge >= entry.edge_number);
      #0.002;
      if (entry.is_wait) begin
        continue;
      end
      host_transfer(entry.write, entry.address, entry.data, entry.size, outcome, read_data);
      where = $sformatf("host line %0d (%s 0x%04h after clk edge %0d)", entry.line_number,
                        entry.write ? "W" : "R", entry.address, entry.edge_number);
      if (outcome == OUTCOME_HUNG) begin
        fail($sformatf("%s got no response within %0d hclk edges", where, HANG_EDGES));
        break;
      end
      if (outcome == OUTCOME_ABANDONED) begin
        $display("NOTE %s was abandoned by hresetn", where);
        continue;
      end
      if (entry.response == RESPONSE_OKAY && outcome != OUTCOME_OKAY) begin
        fail($sformatf("%s expected OKAY, got ERROR", where));
      end else if (entry.response == RESPONSE_ERROR && outcome != OUTCOME_ERROR) begin
        fail($sformatf("%s expected ERROR, got OKAY", where));
      end else if (!entry.write && entry.check_data && outcome == OUTCOME_OKAY
                   && read_data !== entry.expected) begin
        fail($sformatf("%s read 0x%08h, expected 0x%08h", where, read_data, entry.expected));
        if (entry.address == ADDRESS_STATUS) begin
          report_status_bits(where, read_data, entry.expected);
        end
      end
    end
    host_done = 1'b1;
  endtask

  // reset_phases run

  // Each step writes one target register: CONTROL (target 0) or one entry
  // of lane k's gate table (target k + 1), so that every reset phase meets
  // every lane's table as well as the bus side's own path.
  localparam int TARGETS_MAX = 5;

  int          lanes = 0;
  int          write_count = 0;
  logic [31:0] target_value [TARGETS_MAX];

  function automatic int targets();
    return lanes + 1;
  endfunction

  function automatic int target_entry(input int target);
    return 9 * target - 6;
  endfunction

  function automatic logic [15:0] target_address(input int target);
    if (target == 0) begin
      return ADDRESS_CONTROL;
    end
    return 16'h1000 + 16'(128 * (target - 1)) + 16'(4 * target_entry(target));
  endfunction

  function automatic logic [31:0] target_mask(input int target);
    return target == 0 ? 32'h0000_001f : 32'h8000_03ff;
  endfunction

  function automatic string target_name(input int target);
    if (target == 0) begin
      return "CONTROL";
    end
    return $sformatf("GATE_%0d[%0d]", target - 1, target_entry(target));
  endfunction

  // Values with junk in the unused bits, which must read back as 0. The
  // low five bits change at every count and bit 31 with its parity.
  function automatic logic [31:0] next_value(input int count);
    logic [4:0] low;
    low = 5'((count * 7) % 31 + 1);
    return {27'h2d5a5a5 ^ 27'(count) ^ {count[0], 26'd0}, low};
  endfunction

  // every register of the map is cleared by rst_n
  task automatic clear_targets();
    for (int target = 0; target < TARGETS_MAX; target++) begin
      target_value[target] = '0;
    end
  endtask

  task automatic host_expect_okay(input bit write, input logic [15:0] address,
                                  input logic [31:0] write_data, input string label,
                                  output logic [31:0] read_data, output bit okay);
    int outcome;
    host_transfer(write, address, write_data, 3'b010, outcome, read_data);
    okay = (outcome == OUTCOME_OKAY);
    if (!okay) begin
      fail($sformatf("%s: %s 0x%04h got %s at hclk edge %0d", label,
                     write ? string'("write") : string'("read"), address, outcome_name(outcome), hclk_edge));
    end
  endtask

  // 0x0FD2, the metal revision, zeros and 1 to 4 lanes
  function automatic bit id_value_good(input logic [31:0] data);
    return data[31:16] === 16'h0FD2 && data[15:8] === EXPECTED_REVISION && data[7:4] === '0
           && data[3:0] >= 1 && data[3:0] <= 4;
  endfunction

  function automatic string id_expected();
    return $sformatf("expected 0x0FD2%02h0L with L lanes (1 to 4)", EXPECTED_REVISION);
  endfunction

  // The lane count is taken from a read whose other fields are wrong as
  // well, so that a run goes on past a wrong revision and reports every
  // ID read that shows it.
  task automatic take_lanes(input logic [31:0] data, input string label);
    if ($isunknown(data[3:0]) || data[3:0] < 1 || data[3:0] > 4) begin
      return;
    end
    if (lanes == 0) begin
      lanes = int'(data[3:0]);
    end else if (lanes != int'(data[3:0])) begin
      fail($sformatf("%s: ID gives %0d lanes, earlier %0d", label, data[3:0], lanes));
    end
  endtask

  task automatic check_id(input string label);
    logic [31:0] data;
    bit          okay;
    host_expect_okay(1'b0, ADDRESS_ID, '0, label, data, okay);
    if (!okay) begin
      return;
    end
    if (!id_value_good(data)) begin
      fail($sformatf("%s: ID read 0x%08h, %s", label, data, id_expected()));
    end
    take_lanes(data, label);
  endtask

  task automatic check_target(input int target, input string label, input logic [31:0] expected);
    logic [31:0] data;
    bit          okay;
    host_expect_okay(1'b0, target_address(target), '0, label, data, okay);
    if (okay && data !== (expected & target_mask(target))) begin
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", label, target_name(target), data,
                     expected & target_mask(target)));
    end
  endtask

  task automatic check_every_target(input string label);
    for (int target = 0; target < targets(); target++) begin
      check_target(target, label, target_value[target]);
    end
  endtask

  // write a fresh value to the target and read it back
  task automatic set_target(input int target, input string label);
    logic [31:0] data;
    bit          okay;
    write_count++;
    data = next_value(write_count);
    host_expect_okay(1'b1, target_address(target), data, label, data, okay);
    if (okay) begin
      target_value[target] = next_value(write_count) & target_mask(target);
      check_target(target, label, target_value[target]);
    end
  endtask

  localparam int CLK_RESET_EDGES = 16;
  localparam int HCLK_RESET_EDGES = 8;
  localparam int CLK_OFFSETS = 44;
  localparam int CLK_EARLY_OFFSETS = 3;
  localparam int HCLK_OFFSETS = 16;

  // The bridge serves again from the second hclk edge after the first hclk
  // edge that follows clk edge r + 2, where r is the first clk edge with
  // rst_n high. At the edge before that it still answers ERROR.
  localparam int COMPUTE_FLAG_EDGES = 2;
  localparam int RELEASE_TESTS_PER_TARGET = 4;
  localparam int BUS_RESET_TESTS_PER_TARGET = 2;

  // Wait until the next transfer's address phase falls at hclk edge k +
  // hclk_after, with k the first hclk edge after clk edge release + 2.
  task automatic wait_compute_release(input int release_edge, input int hclk_after, input string label);
    if (clk_edge >= release_edge + COMPUTE_FLAG_EDGES) begin
      fail($sformatf("%s: the bench reached clk edge %0d after the release edge %0d", label, clk_edge,
                     release_edge + COMPUTE_FLAG_EDGES));
    end
    wait (clk_edge >= release_edge + COMPUTE_FLAG_EDGES);
    repeat (hclk_after) begin
      wait_hclk();
    end
  endtask

  // A write whose address phase is at the last hclk edge of hresetn. The
  // bus side takes nothing in reset, so it must complete as a zero-wait
  // OKAY at the first edge with hresetn high and change nothing.
  task automatic write_in_bus_reset(input logic [15:0] address, input logic [31:0] write_data,
                                    input int release_edge, input string label);
    while (hclk_edge < release_edge - 2) begin
      wait_hclk();
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    wait_hclk();
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    wait_hclk();
    if (bus_ready !== 1'b1 || bus_response !== 1'b0) begin
      fail($sformatf("%s: write in the last edge of hresetn got hreadyout %b hresp %b, expected a zero-wait OKAY",
                     label, bus_ready, bus_response));
    end
    bus_idle();
  endtask

  function automatic string outcome_letter(input int outcome);
    return outcome == OUTCOME_OKAY ? "O" : outcome == OUTCOME_ERROR ? "E" : "A";
  endfunction

  task automatic run_reset_phases();
    int          outcome;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          start;
    int          first;
    int          target;
    bit          okay;
    string       label;
    string       outcomes;

    // transfer in the first hclk cycle after the power-on reset
    clear_targets();
    check_id("first transfer after hresetn");
    if (lanes < 1 || lanes > TARGETS_MAX - 1) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      return;
    end
    check_every_target("after reset");
    for (target = 0; target < targets(); target++) begin
      set_target(target, "first write");
    end

    // rst_n asserted at each clk edge of a write to each target. It also
    // falls up to three edges before the write starts, so that the bus side
    // first sees the reset in the write's address phase or in its data phase.
    for (target = 0; target < targets(); target++) begin
      outcomes = "";
      for (int offset = -CLK_EARLY_OFFSETS; offset < CLK_OFFSETS; offset++) begin
        label = $sformatf("rst_n at clk offset %0d of a %s write", offset, target_name(target));
        write_count++;
        new_value = next_value(write_count);
        start = clk_edge + 3 + CLK_EARLY_OFFSETS;
        clk_reset_first.push_back(start + offset);
        clk_reset_end.push_back(start + offset + CLK_RESET_EDGES);
        wait (clk_edge >= start);
        #0.002;
        host_transfer(1'b1, target_address(target), new_value, 3'b010, outcome, data);
        if (outcome == OUTCOME_HUNG) begin
          fail($sformatf("%s: the write got no response", label));
          return;
        end
        if (offset <= 0 && outcome != OUTCOME_ERROR) begin
          fail($sformatf("%s: a write that starts in reset must get ERROR, got %s", label,
                         outcome_name(outcome)));
        end
        outcomes = {outcomes, outcome_letter(outcome)};
        clear_targets();
        wait_compute_release(start + offset + CLK_RESET_EDGES, 2, label);
        check_target(target, {label, ", at the first served edge"}, '0);
        check_id(label);
        set_target(target, label);
      end
      $display("NOTE rst_n offsets %0d to %0d, %s write outcomes: %s", -CLK_EARLY_OFFSETS, CLK_OFFSETS - 1,
               target_name(target), outcomes);
    end
    check_every_target("after the rst_n offsets");

    // Accesses at the last hclk edge that still gets ERROR after rst_n and
    // at the first one that is served, reads and writes in turn, for each
    // target. The hclk phase drifts by about 3 ns from one reset to the next.
    outcomes = "";
    for (int test = 0; test < RELEASE_TESTS_PER_TARGET * targets(); test++) begin
      bit served;
      bit write;
      served = test % 2;
      write = (test / 2) % 2;
      target = test / RELEASE_TESTS_PER_TARGET;
      label = $sformatf("%s at hclk edge k + %0d after rst_n", write ? target_name(target) : "ID read",
                        served ? 2 : 1);
      start = clk_edge + 3;
      clk_reset_first.push_back(start);
      clk_reset_end.push_back(start + CLK_RESET_EDGES);
      write_count++;
      new_value = next_value(write_count);
      wait_compute_release(start + CLK_RESET_EDGES, served ? 2 : 1, label);
      host_transfer(write, write ? target_address(target) : ADDRESS_ID, new_value, 3'b010, outcome, data);
      outcomes = {outcomes, outcome_letter(outcome)};
      if (outcome == OUTCOME_HUNG) begin
        fail($sformatf("%s: no response", label));
        return;
      end
      if (served && outcome != OUTCOME_OKAY) begin
        fail($sformatf("%s: must be served, got %s", label, outcome_name(outcome)));
      end else if (!served && outcome != OUTCOME_ERROR) begin
        fail($sformatf("%s: must get ERROR, got %s", label, outcome_name(outcome)));
      end else if (!write && served && !id_value_good(data)) begin
        fail($sformatf("%s: ID read 0x%08h, %s", label, data, id_expected()));
      end
      clear_targets();
      if (write && served && outcome == OUTCOME_OKAY) begin
        target_value[target] = new_value & target_mask(target);
      end
      check_every_target({label, ", after it"});
      set_target(target, label);
    end
    $display("NOTE accesses at hclk edges k + 1 and k + 2 after rst_n in turn: %s", outcomes);

    // hresetn asserted at each hclk edge of a write to each target
    for (target = 0; target < targets(); target++) begin
      outcomes = "";
      for (int offset = 0; offset < HCLK_OFFSETS; offset++) begin
        label = $sformatf("hresetn at hclk offset %0d of a %s write", offset, target_name(target));
        old_value = target_value[target];
        write_count++;
        new_value = next_value(write_count);
        wait_hclk();
        first = hclk_edge + 2 + offset;
        hclk_reset_first.push_back(first);
        hclk_reset_end.push_back(first + HCLK_RESET_EDGES);
        wait_hclk();
        host_transfer(1'b1, target_address(target), new_value, 3'b010, outcome, data);
        outcomes = {outcomes, outcome_letter(outcome)};
        if (outcome == OUTCOME_HUNG) begin
          fail($sformatf("%s: the write got no response", label));
          return;
        end
        if (outcome == OUTCOME_ERROR) begin
          fail($sformatf("%s: the write got ERROR", label));
        end
        new_value = new_value & target_mask(target);
        if (offset == 0 && outcome == OUTCOME_OKAY) begin
          // it waited for the reset, so it was the first transfer after it
          target_value[target] = new_value;
          check_target(target, label, target_value[target]);
          continue;
        end

        // the read is at the first hclk edge with hresetn high
        while (hclk_edge < first + HCLK_RESET_EDGES - 1) begin
          wait_hclk();
        end
        host_expect_okay(1'b0, target_address(target), '0, {label, ", first transfer after it"}, data, okay);
        if (okay) begin
          if (outcome == OUTCOME_OKAY && data !== new_value) begin
            fail($sformatf("%s: %s read 0x%08h after a completed write of 0x%08h", label, target_name(target),
                           data, new_value));
          end else if (data !== new_value && data !== old_value) begin
            fail($sformatf("%s: %s read 0x%08h, neither 0x%08h nor 0x%08h", label, target_name(target), data,
                           old_value, new_value));
          end
          target_value[target] = data;
          check_target(target, {label, ", second read"}, target_value[target]);
        end
        check_id(label);
        set_target(target, label);
      end
      $display("NOTE hresetn offsets 0 to %0d, %s write outcomes: %s", HCLK_OFFSETS - 1, target_name(target),
               outcomes);
    end
    check_every_target("after the hresetn offsets");

    // a write at the last hclk edge of hresetn, then one at the first edge after it
    for (int test = 0; test < BUS_RESET_TESTS_PER_TARGET * targets(); test++) begin
      target = test % targets();
      label = $sformatf("hresetn test %0d, %s", test, target_name(target));
      wait_hclk();
      first = hclk_edge + 2;
      hclk_reset_first.push_back(first);
      hclk_reset_end.push_back(first + HCLK_RESET_EDGES);
      write_count++;
      new_value = next_value(write_count);
      write_in_bus_reset(target_address(target), new_value, first + HCLK_RESET_EDGES, label);
      check_target(target, {label, ", after the write in reset"}, target_value[target]);

      wait_hclk();
      first = hclk_edge + 2;
      hclk_reset_first.push_back(first);
      hclk_reset_end.push_back(first + HCLK_RESET_EDGES);
      while (hclk_edge < first + HCLK_RESET_EDGES - 1) begin
        wait_hclk();
      end
      set_target(target, {label, ", write at the first edge after hresetn"});
    end

    // both resets in one write of each target
    for (target = 0; target < targets(); target++) begin
      label = $sformatf("both resets in a %s write", target_name(target));
      write_count++;
      new_value = next_value(write_count);
      start = clk_edge + 3;
      first = hclk_edge + 3;
      clk_reset_first.push_back(start + 2);
      clk_reset_end.push_back(start + 2 + CLK_RESET_EDGES);
      hclk_reset_first.push_back(first + 1);
      hclk_reset_end.push_back(first + 1 + HCLK_RESET_EDGES);
      wait (clk_edge >= start);
      #0.002;
      host_transfer(1'b1, target_address(target), new_value, 3'b010, outcome, data);
      if (outcome == OUTCOME_HUNG) begin
        fail($sformatf("%s: the write got no response", label));
        return;
      end
      clear_targets();
      wait_compute_release(start + 2 + CLK_RESET_EDGES, 2, label);
      while (hclk_reset_at(hclk_edge + 1)) begin
        wait_hclk();
      end
      check_every_target({label, ", after them"});
      check_id(label);
      set_target(target, label);
    end
  endtask

  // scan_reset run

  // With scan_mode high the release synchronizer of rst_n is bypassed, so
  // rst_n must reset the compute side as it does in functional mode. The run
  // raises scan_mode with no transfer open and keeps scan_en low, so the
  // clock gates work as in functional mode.
  localparam int SCAN_SETTLE_EDGES = 4;

  task automatic run_scan_reset();
    int          outcome;
    logic [31:0] data;
    int          start;
    string       label;

    clear_targets();
    check_id("first transfer after hresetn");
    if (lanes < 1 || lanes > TARGETS_MAX - 1) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      return;
    end
    for (int target = 0; target < targets(); target++) begin
      set_target(target, "before scan mode");
    end

    label = "rst_n with scan_mode high";
    @(posedge clk);
    #(clk_drive_ns);
    scan_mode = 1'b1;
    start = clk_edge + 1 + SCAN_SETTLE_EDGES;
    clk_reset_first.push_back(start);
    clk_reset_end.push_back(start + CLK_RESET_EDGES);

    // an ID read whose address phase falls in the reset
    wait (clk_edge >= start + SCAN_SETTLE_EDGES);
    #0.002;
    host_transfer(1'b0, ADDRESS_ID, '0, 3'b010, outcome, data);
    if (outcome != OUTCOME_ERROR) begin
      fail($sformatf("%s: an ID read during the reset got %s, expected ERROR", label, outcome_name(outcome)));
    end

    // scan_mode falls once both synchronizer stages hold the release
    wait (clk_edge >= start + CLK_RESET_EDGES + SCAN_SETTLE_EDGES);
    #(clk_drive_ns);
    scan_mode = 1'b0;

    clear_targets();
    check_every_target({label, ", after it"});
    check_id(label);
    for (int target = 0; target < targets(); target++) begin
      set_target(target, {label, ", after it"});
    end
  endtask

  // reset_overlap run

  // Edge times in picoseconds, from the clock processes above
  function automatic longint clk_edge_ps(input int edge_number);
    return 64'd1000 + longint'(clk_half_ps) * longint'(2 * edge_number + 1);
  endfunction

  function automatic longint hclk_edge_ps(input int edge_number);
    return 64'd1000 + longint'(hclk_first_ps) + 2 * longint'(hclk_half_ps) * longint'(edge_number);
  endfunction

  function automatic int clk_edge_before(input int hclk_edge_number);
    return int'((hclk_edge_ps(hclk_edge_number) - 1000 - longint'(clk_half_ps)) / (2 * longint'(clk_half_ps)));
  endfunction

  function automatic int hclk_edge_after(input int clk_edge_number);
    return int'((clk_edge_ps(clk_edge_number) - 1000 - longint'(hclk_first_ps)) / (2 * longint'(hclk_half_ps))) + 1;
  endfunction

  // clk edge count seen at each hclk edge, to measure k
  int clk_edge_seen [$];

  always @(posedge hclk) begin
    clk_edge_seen.push_back(clk_edge);
  end

  function automatic int measured_release_edge(input int release_clk);
    for (int edge_number = 0; edge_number < clk_edge_seen.size(); edge_number++) begin
      if (clk_edge_seen[edge_number] >= release_clk + COMPUTE_FLAG_EDGES) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  // rst_n released this many clk edges after the last clk edge before the
  // release of hresetn. Below about -5 the compute reset has reached the bus
  // side before hresetn ends; up to 15 rst_n still falls before that edge.
  localparam int OVERLAP_FIRST_DELTA = -10;
  localparam int OVERLAP_LAST_DELTA = 15;
  localparam int OVERLAP_PASSES = 8;
  localparam int OVERLAP_LEAD_EDGES = 40;
  localparam int OVERLAP_ID_TRIES = 6;

  // Interface document, Resets: with k the first hclk edge after clk edge
  // r + 2, an address phase at k + 1 or earlier since rst_n fell gets ERROR
  // and one at k + 2 or later is served.
  task automatic check_overlap_outcome(input string label, input int outcome, input int k);
    if (outcome == OUTCOME_HUNG) begin
      fail($sformatf("%s: no response", label));
    end else if (outcome == OUTCOME_ABANDONED) begin
      fail($sformatf("%s: abandoned with hresetn high", label));
    end else if (address_edge <= k + 1 && outcome != OUTCOME_ERROR) begin
      fail($sformatf("%s: address phase at hclk edge k + %0d must get ERROR, got %s", label, address_edge - k,
                     outcome_name(outcome)));
    end else if (address_edge >= k + 2 && outcome != OUTCOME_OKAY) begin
      fail($sformatf("%s: address phase at hclk edge k + %0d must be served, got %s", label, address_edge - k,
                     outcome_name(outcome)));
    end
  endtask

  // One overlap of the two resets: rst_n low for the clk_length edges
  // before release_clk and hresetn low until release_hclk, both already
  // scheduled. An ID read may be open as the first reset falls
  // (lead hclk edges before it). The first transfer has its address phase
  // at the first hclk edge with hresetn high, a spectrum read or a CONTROL
  // write, and ID reads follow until one is served, back to back or from k +
  // 2 or k + 3. STATUS and CONTROL are then read.
  task automatic overlap_scenario(input int release_clk, input int release_hclk, input int first_kind,
                                  input int follow_mode, input int lead, input string label,
                                  output string letters, input int clk_length = CLK_RESET_EDGES,
                                  input int hclk_length = HCLK_RESET_EDGES);
    int          k;
    int          measured_k;
    int          fall_hclk;
    int          outcome;
    logic [31:0] data;
    logic [31:0] write_data;
    logic [31:0] control_expected;
    logic [15:0] first_address;
    bit          okay;
    bit          served;

    k = hclk_edge_after(release_clk + COMPUTE_FLAG_EDGES);
    letters = "";

    // ID read open as the first reset falls
    if (lead > 0) begin
      fall_hclk = hclk_edge_after(release_clk - clk_length - 1);
      if (release_hclk - hclk_length < fall_hclk) begin
        fall_hclk = release_hclk - hclk_length;
      end
      while (hclk_edge < fall_hclk - lead - 1) begin
        wait_hclk();
      end
      host_transfer(1'b0, ADDRESS_ID, '0, 3'b010, outcome, data);
      if (outcome == OUTCOME_HUNG) begin
        fail($sformatf("%s: the ID read open at the reset got no response", label));
        return;
      end
      if (outcome == OUTCOME_OKAY && !id_value_good(data)) begin
        fail($sformatf("%s: the ID read open at the reset read 0x%08h, %s", label, data, id_expected()));
      end
    end

    // first transfer at the first hclk edge with hresetn high
    if (hclk_edge > release_hclk - 1) begin
      fail($sformatf("%s: the bench reached hclk edge %0d after the release at %0d", label, hclk_edge,
                     release_hclk));
    end
    while (hclk_edge < release_hclk - 1) begin
      wait_hclk();
    end
    write_count++;
    write_data = next_value(write_count);
    if (first_kind == 0) begin
      first_address = 16'h8000 + 16'(16'h0800 * (release_hclk % lanes)) + 16'(4 * (write_count % 512));
    end else begin
      first_address = ADDRESS_CONTROL;
    end
    host_transfer(first_kind == 1, first_address, write_data, 3'b010, outcome, data);
    if (address_edge != release_hclk) begin
      fail($sformatf("%s: the first transfer started at hclk edge %0d, not %0d", label, address_edge, release_hclk));
    end
    check_overlap_outcome($sformatf("%s, %s 0x%04h at the first edge after hresetn", label,
                                    first_kind == 1 ? "write" : "read", first_address), outcome, k);
    letters = {letters, outcome_letter(outcome)};
    control_expected = '0;
    if (first_kind == 1 && outcome == OUTCOME_OKAY) begin
      control_expected = write_data & target_mask(0);
    end

    // ID reads until one is served
    if (follow_mode > 0) begin
      while (hclk_edge < k + follow_mode) begin
        wait_hclk();
      end
    end
    served = 1'b0;
    for (int tries = 0; tries < OVERLAP_ID_TRIES && !served; tries++) begin
      host_transfer(1'b0, ADDRESS_ID, '0, 3'b010, outcome, data);
      check_overlap_outcome($sformatf("%s, ID read %0d", label, tries), outcome, k);
      letters = {letters, outcome_letter(outcome)};
      if (outcome == OUTCOME_OKAY) begin
        served = 1'b1;
        if (!id_value_good(data)) begin
          fail($sformatf("%s, ID read %0d at hclk edge k + %0d: read 0x%08h, %s", label, tries, address_edge - k, data,
                         id_expected()));
        end
        take_lanes(data, label);
      end else if (outcome == OUTCOME_HUNG) begin
        return;
      end
    end
    if (!served) begin
      fail($sformatf("%s: no ID read served in %0d tries", label, OVERLAP_ID_TRIES));
    end

    // registers cleared by rst_n
    host_expect_okay(1'b0, ADDRESS_STATUS, '0, label, data, okay);
    if (okay && data !== '0) begin
      fail($sformatf("%s: STATUS read 0x%08h after rst_n, expected 0", label, data));
    end
    check_target(0, {label, ", CONTROL after the resets"}, control_expected);

    measured_k = measured_release_edge(release_clk);
    if (measured_k != k) begin
      fail($sformatf("%s: k measured at hclk edge %0d, the bench assumed %0d", label, measured_k, k));
    end

    // a value for the next reset to clear
    set_target(0, {label, ", CONTROL after the check"});
  endtask

  task automatic run_reset_overlap();
    int    release_hclk;
    int    release_clk;
    int    scenario;
    string letters;
    string outcomes;

    // power-on, both resets at their minimum and released within one clk period
    overlap_scenario(CLK_RESET_EDGES, HCLK_RESET_EDGES, 0, 0, 0, "power-on resets", letters);
    $display("NOTE power-on resets, rst_n to clk edge %0d and hresetn to hclk edge %0d: %s", CLK_RESET_EDGES,
             HCLK_RESET_EDGES, letters);
    if (lanes < 1 || lanes > 4) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      return;
    end

    scenario = 0;
    for (int pass = 0; pass < OVERLAP_PASSES; pass++) begin
      for (int delta = OVERLAP_FIRST_DELTA; delta <= OVERLAP_LAST_DELTA; delta++) begin
        release_hclk = hclk_edge + OVERLAP_LEAD_EDGES;
        release_clk = clk_edge_before(release_hclk) + delta;
        clk_reset_first.push_back(release_clk - CLK_RESET_EDGES);
        clk_reset_end.push_back(release_clk);
        hclk_reset_first.push_back(release_hclk - HCLK_RESET_EDGES);
        hclk_reset_end.push_back(release_hclk);
        overlap_scenario(release_clk, release_hclk, (pass + delta) & 1, (pass / 2 + delta + 30) % 3, 1 + scenario % 8,
                         $sformatf("overlap %0d (rst_n released at clk edge %0d, hresetn at hclk edge %0d)",
                                   scenario, release_clk, release_hclk), letters);
        overlap_release = release_clk;
        outcomes = {outcomes, " ", letters};
        scenario++;
        if (host_hung) begin
          return;
        end
      end
      $display("NOTE pass %0d, rst_n released %0d to %0d clk edges after hresetn, outcomes:%s", pass,
               OVERLAP_FIRST_DELTA, OVERLAP_LAST_DELTA, outcomes);
      outcomes = "";
    end
    run_overlap_traffic();
  endtask

  // reset_overlap with ADC traffic

  // The ADC bus repeats one full sweep from edge OVERLAP_ADC_FIRST on, a
  // mark every 1,024 edges. After each overlap the bench loads every lane's
  // table from the case's results, commits it and lets the next rst_n fall
  // at an edge counted from the commit of the first record with gates.
  // Spectrum reads run meanwhile, so that many meet a lane's writes.
  localparam int OVERLAP_ADC_FIRST = 24;
  localparam int SWEEP_EDGES = 1024;
  localparam int TRAFFIC_PASSES = 2;
  localparam int BOUNDARY_CLEARANCE = 120;

  // rst_n falls this many edges after the commit of the first record with
  // gates: its transform, its first gates in the window and inverse, its
  // first power writes, writes with results leaving, its last results, the
  // edges around its trailer, and the next record's lanes
  int traffic_fall [] = '{100, 1075, 1110, 1500, 2150, 2160, 2161, 2700};

  // longer resets in the second pass
  int traffic_clk_length [] = '{16, 16, 23, 40, 16, 97, 16, 31};
  int traffic_hclk_length [] = '{8, 8, 11, 8, 21, 8, 13, 9};

  int overlap_release = CLK_RESET_EDGES;

  // lane boundary after clk edge after_edge, of a record accepted since
  // the last release of rst_n
  function automatic int boundary_after(input int after_edge);
    int mark;
    mark = OVERLAP_ADC_FIRST;
    while (mark < overlap_release + 2 || mark + u_checker.frontend_latency + 1023 + u_checker.overlap_bin0 <= after_edge) begin
      mark += SWEEP_EDGES;
    end
    return mark + u_checker.frontend_latency + 1023 + u_checker.overlap_bin0;
  endfunction

  task automatic load_overlap_tables(input string label);
    logic [31:0] data;
    logic [63:0] word;
    bit          okay;
    int          boundary_edge;
    host_expect_okay(1'b1, ADDRESS_CONTROL, 32'(u_checker.overlap_shift), {label, ", CONTROL"}, data, okay);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int index = 0; index < u_checker.reference_count[lane]; index++) begin
        word = u_checker.reference_word[lane][index];
        host_expect_okay(1'b1, 16'h1000 + 16'(128 * lane) + 16'(4 * int'(word[51:47])), {1'b1, 21'd0, word[9:0]},
                         {label, ", GATE"}, data, okay);
      end
    end

    // Keep the commit check clear of a boundary, so that the boundary that
    // takes the tables is known. A commit completes about 50 edges after
    // it is issued, and its check ends 33 edges after its access edge.
    boundary_edge = boundary_after(clk_edge);
    if (boundary_edge - clk_edge < BOUNDARY_CLEARANCE) begin
      wait (clk_edge >= boundary_edge + 2);
      boundary_edge = boundary_after(clk_edge);
    end
    host_expect_okay(1'b1, 16'h000C, 32'((1 << lanes) - 1), {label, ", COMMIT"}, data, okay);
    if (boundary_edge <= clk_edge + 33) begin
      fail($sformatf("%s: the commit completed at clk edge %0d, too close to the boundary at %0d", label, clk_edge,
                     boundary_edge));
    end
    u_checker.expect_gates_from(boundary_edge);
  endtask

  // lone spectrum reads, lanes in turn, until hclk edge last_hclk
  int spectrum_reads = 0;

  task automatic spectrum_reads_until(input int last_hclk);
    int          outcome;
    logic [31:0] data;
    logic [15:0] address;
    while (hclk_edge < last_hclk) begin
      spectrum_reads++;
      address = 16'h8000 + 16'(16'h0800 * (spectrum_reads % lanes)) + 16'(4 * ((spectrum_reads * 37) % 512));
      host_transfer(1'b0, address, '0, 3'b010, outcome, data);
      if (outcome != OUTCOME_OKAY) begin
        fail($sformatf("spectrum read 0x%04h away from resets got %s", address, outcome_name(outcome)));
        return;
      end
      repeat (spectrum_reads % 3) begin
        wait_hclk();
      end
    end
  endtask

  task automatic run_overlap_traffic();
    int    scenario;
    int    first_gates;
    int    fall;
    int    clk_length;
    int    hclk_length;
    int    release_clk;
    int    release_hclk;
    int    delta;
    int    lead;
    string label;
    string letters;
    string outcomes;

    scenario = 0;
    for (int pass = 0; pass < TRAFFIC_PASSES; pass++) begin
      outcomes = "";
      foreach (traffic_fall[step]) begin
        label = $sformatf("traffic overlap %0d", scenario);
        load_overlap_tables(label);
        first_gates = u_checker.gates_from_boundary - u_checker.overlap_bin0;
        fall = first_gates + traffic_fall[step] + pass;
        clk_length = pass == 0 ? CLK_RESET_EDGES : traffic_clk_length[step];
        hclk_length = pass == 0 ? HCLK_RESET_EDGES : traffic_hclk_length[step];
        delta = OVERLAP_FIRST_DELTA + (3 * scenario + 5 * pass) % (OVERLAP_LAST_DELTA - OVERLAP_FIRST_DELTA + 1);
        release_clk = fall + clk_length;
        release_hclk = hclk_edge_after(release_clk - delta);
        if (release_hclk - hclk_length <= hclk_edge + 2) begin
          fail($sformatf("%s: hresetn would start at hclk edge %0d, already passed", label, release_hclk - hclk_length));
          return;
        end
        clk_reset_first.push_back(fall);
        clk_reset_end.push_back(release_clk);
        hclk_reset_first.push_back(release_hclk - hclk_length);
        hclk_reset_end.push_back(release_hclk);
        lead = 1 + scenario % 8;
        label = $sformatf("%s (rst_n for %0d edges from clk edge %0d, %0d after the commit of the first record with gates, hresetn for %0d to hclk edge %0d)",
                          label, clk_length, fall, fall - first_gates, hclk_length, release_hclk);
        spectrum_reads_until((hclk_edge_after(fall - 1) < release_hclk - hclk_length ? hclk_edge_after(fall - 1)
                              : release_hclk - hclk_length) - lead - 16);
        overlap_scenario(release_clk, release_hclk, (pass + step) & 1, (pass + step) % 3, lead, label, letters,
                         clk_length, hclk_length);
        overlap_release = release_clk;
        outcomes = {outcomes, " ", letters};
        scenario++;
        if (host_hung) begin
          return;
        end
      end
      $display("NOTE traffic pass %0d, outcomes:%s", pass, outcomes);
    end
    $display("NOTE traffic passes: %0d spectrum reads", spectrum_reads);
  endtask

  // run control

  task automatic finish_run();
    int total;
    if (run_done) begin
      return;
    end
    run_done = 1'b1;
    wait (checker_done === 1'b1);
    if (host_transfers > 0) begin
      $display("NOTE host: %0d transfers, %0d OKAY, %0d ERROR, %0d abandoned", host_transfers,
               host_okay, host_error, host_abandoned);
    end
    if (completion_checked > 0) begin
      $display("NOTE %0d transfers held to their completion bound, least slack %0d hclk edges", completion_checked,
               completion_slack_least);
    end
    total = errors + checker_errors + monitor_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d failures: %0d stimulus and host, %0d result stream, %0d bus protocol", total,
               errors, checker_errors, monitor_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic watchdog(input int limit);
    wait (clk_edge >= limit);
    fail($sformatf("watchdog: the run has not ended by clk edge %0d", limit));
    finish_run();
  endtask

  int last_edge = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<run> given");
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 1.0) begin
      fail($sformatf("period_ns %f is out of range", period_ns));
      period_ns = 7.692;
    end

    // hclk near twice the clk period, slightly slower, so that its phase
    // against clk drifts by about 46 ps a cycle
    clk_half_ps = 2 * int'(period_ns * 250.0);
    hclk_half_ps = int'(period_ns * 1003.0);
    hclk_first_ps = hclk_half_ps | 1;
    period_ns = 2 * clk_half_ps / 1000.0;
    hclk_period_ns = 2 * hclk_half_ps / 1000.0;
    clk_drive_ns = period_ns / 5.0;
    hclk_drive_ns = hclk_period_ns / 5.0;

    if (test_name == "reset_phases" || test_name == "scan_reset") begin
      clk_reset_first.push_back(0);
      clk_reset_end.push_back(CLK_RESET_EDGES);
      hclk_reset_first.push_back(0);
      hclk_reset_end.push_back(20);
      last_edge = 200000;
    end else if (test_name == "reset_overlap") begin
      clk_reset_first.push_back(0);
      clk_reset_end.push_back(CLK_RESET_EDGES);
      hclk_reset_first.push_back(0);
      hclk_reset_end.push_back(HCLK_RESET_EDGES);
      last_edge = 300000;
      load_adc({case_dir, "/reset_overlap/sweep.hex"});
      if (adc_lines.size() != SWEEP_EDGES) begin
        fail($sformatf("reset_overlap/sweep.hex holds %0d lines, not %0d", adc_lines.size(), SWEEP_EDGES));
      end else begin
        repeat (OVERLAP_ADC_FIRST) begin
          adc_lines.push_front('0);
        end
        while (adc_lines.size() < last_edge) begin
          adc_lines.push_back(adc_lines[adc_lines.size() - SWEEP_EDGES]);
        end
      end
    end else begin
      load_adc({case_dir, "/", test_name, "/adc.hex"});
      load_resets({case_dir, "/", test_name, "/resets.txt"});
      load_host({case_dir, "/", test_name, "/host.txt"});
      last_edge = adc_lines.size() - 1;
      if (last_edge < 0) begin
        fail("the case has no ADC lines");
        last_edge = 0;
      end
    end

    // Both resets fall after time 0, so that flip-flops behind a stopped
    // clock gate see the asynchronous reset from any start state.
    #1;
    rst_n = !clk_reset_at(0);
    hresetn = !hclk_reset_at(0);
    apply_sample(0);
    clocks_running = 1'b1;

    fork
      drive_compute_side();
      drive_bus_reset();
    join_none

    if (test_name == "reset_phases") begin
      fork
        watchdog(last_edge);
      join_none
      run_reset_phases();
      finish_run();
    end else if (test_name == "scan_reset") begin
      fork
        watchdog(last_edge);
      join_none
      run_scan_reset();
      finish_run();
    end else if (test_name == "reset_overlap") begin
      fork
        watchdog(last_edge);
      join_none
      run_reset_overlap();
      finish_run();
    end else begin
      fork
        watchdog(last_edge + 20000);
        run_host_file();
      join_none
      wait (clk_edge >= last_edge && (host_done || host_hung));
      if (!host_done) begin
        fail("host transfers stopped before the end of host.txt");
      end
      #(clk_drive_ns);
      finish_run();
    end
  end

endmodule
