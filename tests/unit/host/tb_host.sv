// Unit testbench of the host bridge
`timescale 1ps / 1ps

module tb_host;

  import ofdr_tb_pkg::EXPECTED_REVISION;

  parameter int LANES = 3;

  // Clocks. hclk is a little slower than half of clk, so the phase between
  // them slips by 46 ps every hclk cycle and walks through a whole clk period.
  localparam int CLK_HALF = 3846;
  localparam int HCLK_HALF = 7715;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = {16'h0FD2, EXPECTED_REVISION, 4'd0, 4'(LANES)};

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1234;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // Resets
  logic rst_n = 1'b1;
  logic reset_n;
  logic hresetn = 1'b1;
  logic hresetn_request = 1'b0;

  ofdr_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (reset_n)
  );

  // Bus
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Lane side
  logic [LANES-1:0]       table_write;
  logic [4:0]             table_entry;
  logic                   table_enable;
  logic [9:0]             table_start;
  logic [LANES-1:0][10:0] table_read_data;
  logic [LANES-1:0]       commit_request;
  logic [LANES-1:0]       commit_busy;
  logic [LANES-1:0]       commit_pending;
  logic [LANES-1:0][31:0] reject_mask;
  logic [LANES-1:0]       freeze;
  logic [4:0]             power_shift;
  logic [LANES-1:0]       boundary_frozen;
  logic [LANES-1:0]       spectrum_read;
  logic [8:0]             spectrum_address;
  logic [LANES-1:0][31:0] spectrum_data;
  logic [LANES-1:0]       spectrum_done;
  logic [7:0]             last_sweep = 8'd0;
  logic [3:0]             status_rdrop = 4'd0;
  logic [LANES-1:0]       boundary = '0;
  int                     table_writes [LANES];
  int                     commits [LANES];
  int                     lane_faults [LANES];

  ofdr_host #(
    .LANES (LANES)
  ) u_host (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clk              (clk),
    .reset_n          (reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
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
    .spectrum_done    (spectrum_done),
    .last_sweep       (last_sweep),
    .status_rdrop     (status_rdrop)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tb_host_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .reset_n          (reset_n),
      .boundary         (boundary[lane]),
      .table_write      (table_write[lane]),
      .table_entry      (table_entry),
      .table_enable     (table_enable),
      .table_start      (table_start),
      .table_read_data  (table_read_data[lane]),
      .commit_request   (commit_request[lane]),
      .commit_busy      (commit_busy[lane]),
      .commit_pending   (commit_pending[lane]),
      .reject_mask      (reject_mask[lane]),
      .freeze           (freeze[lane]),
      .boundary_frozen  (boundary_frozen[lane]),
      .spectrum_read    (spectrum_read[lane]),
      .spectrum_address (spectrum_address),
      .spectrum_data    (spectrum_data[lane]),
      .spectrum_done    (spectrum_done[lane]),
      .table_writes     (table_writes[lane]),
      .commits          (commits[lane]),
      .faults           (lane_faults[lane])
    );
  end

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // Master
  typedef struct {
    bit          selected;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          expect_response;
    bit          check_data;
    logic [31:0] expected_data;
    int          tag;
  } transfer_t;

  typedef struct {
    bit          done;
    bit          abandoned;
    bit          error;
    logic [31:0] read_data;
    longint      accept_time;
    longint      done_time;
  } outcome_t;

  transfer_t request_queue [$];
  outcome_t  outcomes [int];
  int        next_tag = 0;
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit        address_active = 1'b0;
  bit        data_active = 1'b0;
  bit        idle_select = 1'b0;
  logic [3:0] rst_history = 4'b0000;
  event      transfer_accepted;
  longint    release_time = 0;

  always @(posedge hclk) begin
    rst_history = {rst_history[2:0], rst_n};

    if (!hresetn_request) begin
      hresetn <= 1'b0;
      if (data_active) begin
        outcomes[data_transfer.tag].abandoned = 1'b1;
        outcomes[data_transfer.tag].done = 1'b1;
      end
      if (address_active) begin
        request_queue.push_front(address_transfer);
      end
      data_active = 1'b0;
      address_active = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
    end else begin
      if (!hresetn) begin
        release_time = $time;
      end
      hresetn <= 1'b1;

      // Data phase ends
      if (data_active && ahb_hreadyout) begin
        outcomes[data_transfer.tag].done = 1'b1;
        outcomes[data_transfer.tag].error = ahb_hresp;
        outcomes[data_transfer.tag].read_data = ahb_hrdata;
        outcomes[data_transfer.tag].done_time = $time;
        if (data_transfer.expect_response == EXPECT_OKAY) begin
          check(!ahb_hresp, $sformatf("OKAY expected for %s 0x%04h", data_transfer.write ? "write" : "read", data_transfer.address));
        end
        if (data_transfer.expect_response == EXPECT_ERROR) begin
          check(ahb_hresp, $sformatf("ERROR expected for %s 0x%04h", data_transfer.write ? "write" : "read", data_transfer.address));
        end
        if (!ahb_hresp && !data_transfer.write) begin
          check(!$isunknown(ahb_hrdata), $sformatf("hrdata unknown on read of 0x%04h", data_transfer.address));
        end
        if (!ahb_hresp && !data_transfer.write && data_transfer.check_data) begin
          check(ahb_hrdata == data_transfer.expected_data,
                $sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", data_transfer.address, ahb_hrdata, data_transfer.expected_data));
        end

        // An OKAY needs the acknowledge, which rst_n clears, to have crossed
        // two synchronizer stages and the response register.
        if (!ahb_hresp) begin
          check(rst_history[3], $sformatf("OKAY for 0x%04h after rst_n had fallen", data_transfer.address));
        end
        data_active = 1'b0;
      end

      // Address phase ends
      if (ahb_hreadyout) begin
        if (address_active && address_transfer.selected && address_transfer.trans[1]) begin
          data_active = 1'b1;
          data_transfer = address_transfer;
          outcomes[data_transfer.tag].accept_time = $time;
          ahb_hwdata <= address_transfer.write ? address_transfer.data : $urandom;
          -> transfer_accepted;
        end
        address_active = 1'b0;

        if (request_queue.size() != 0) begin
          address_transfer = request_queue.pop_front();
          address_active = 1'b1;
          ahb_hsel <= address_transfer.selected;
          ahb_htrans <= address_transfer.trans;
          ahb_haddr <= address_transfer.address;
          ahb_hwrite <= address_transfer.write;
          ahb_hsize <= address_transfer.size;
        end else begin
          idle_select = !idle_select;
          ahb_hsel <= idle_select;
          ahb_htrans <= IDLE;
          ahb_haddr <= 16'(($urandom % 8) * 4);
          ahb_hwrite <= 1'($urandom);
          ahb_hsize <= 3'd2;
        end
      end
    end
  end

  // Protocol checks on the response
  logic previous_ready = 1'b1;
  logic previous_response = 1'b0;
  logic previous_no_transfer = 1'b0;
  logic previous_reset = 1'b1;

  always @(posedge hclk) begin
    if (hresetn) begin
      check(!$isunknown({ahb_hreadyout, ahb_hresp}), "hreadyout or hresp unknown");
    end

    if (!hresetn) begin
      check(ahb_hreadyout && !ahb_hresp, "response not OKAY and ready during hresetn");
    end else if (!previous_reset) begin
      if (!previous_ready && previous_response) begin
        check(ahb_hreadyout && ahb_hresp, "ERROR first cycle not followed by the second");
      end
      if (ahb_hreadyout && ahb_hresp) begin
        check(!previous_ready && previous_response, "ERROR with hreadyout high in its first cycle");
      end
      if (previous_no_transfer) begin
        check(ahb_hreadyout && !ahb_hresp, "IDLE, BUSY or unselected phase without a zero-wait OKAY");
      end
    end

    previous_reset = !hresetn;
    previous_ready = ahb_hreadyout;
    previous_response = ahb_hresp;
    previous_no_transfer = ahb_hreadyout && !(ahb_hsel && ahb_htrans[1]);
  end

  // Transfer tasks
  function automatic int push(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input int expect_response, input bit check_data = 1'b0,
                              input logic [31:0] expected_data = 32'd0,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                              input bit selected = 1'b1);
    transfer_t transfer;
    transfer.selected = selected;
    transfer.trans = trans;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.expect_response = expect_response;
    transfer.check_data = check_data;
    transfer.expected_data = expected_data;
    transfer.tag = next_tag;
    outcomes[next_tag] = '{default: 0};
    next_tag++;
    request_queue.push_back(transfer);
    return transfer.tag;
  endfunction

  function automatic int write_word(input logic [15:0] address, input logic [31:0] data,
                                    input int expect_response = EXPECT_OKAY);
    return push(1'b1, address, data, expect_response);
  endfunction

  function automatic int read_word(input logic [15:0] address, input logic [31:0] expected,
                                   input int expect_response = EXPECT_OKAY);
    return push(1'b0, address, 32'd0, expect_response, 1'b1, expected);
  endfunction

  function automatic int read_any(input logic [15:0] address, input int expect_response = EXPECT_OKAY);
    return push(1'b0, address, 32'd0, expect_response);
  endfunction

  task automatic drain(input int limit = 4000);
    int cycles = 0;
    while ((request_queue.size() != 0 || address_active || data_active) && cycles < limit) begin
      @(posedge hclk);
      cycles++;
    end
    check(cycles < limit, "bus hung");
    @(posedge hclk);
    #100;
  endtask

  task automatic wait_done(input int tag, input int limit = 400);
    int cycles = 0;
    while (!outcomes[tag].done && cycles < limit) begin
      @(posedge hclk);
      cycles++;
    end
    check(outcomes[tag].done, $sformatf("transfer %0d never completed", tag));
  endtask

  task automatic report_length(input int tag, input string label);
    $display("%s: %0d hclk cycles from address phase to completion", label,
             int'((outcomes[tag].done_time - outcomes[tag].accept_time) / (2 * HCLK_HALF)));
  endtask

  // Waits out the compute side's reset and its synchronizers
  task automatic wait_compute_ready();
    int tag;
    int tries = 0;
    do begin
      tag = read_word(16'h0000, ID_VALUE, EXPECT_ANY);
      drain();
      tries++;
    end while (outcomes[tag].error && tries < 20);
    check(!outcomes[tag].error, "compute side never answered after reset");
  endtask

  task automatic pulse_boundary(input int lane);
    @(posedge clk);
    boundary[lane] <= 1'b1;
    @(posedge clk);
    boundary[lane] <= 1'b0;
  endtask

  task automatic bus_reset_assert();
    @(posedge hclk);
    #2000;
    hresetn = 1'b0;
    hresetn_request = 1'b0;
  endtask

  // Releases hresetn after exactly eight hclk edges with it low
  task automatic bus_reset_release_after_minimum();
    repeat (7) @(posedge hclk);
    #2000;
    hresetn_request = 1'b1;
  endtask

  // Reference data
  logic [10:0] shadow_mirror [LANES][32];

  function automatic logic [31:0] spectrum_word(input int lane, input logic [8:0] word);
    return {2'(lane), 5'd0, word, 7'h55, word ^ 9'h1A5};
  endfunction

  function automatic logic [31:0] expected_reject(input int lane);
    logic [31:0] mask = 32'd0;
    bit any_valid = 1'b0;
    int last_start = 0;
    for (int entry = 0; entry < 32; entry++) begin
      if (shadow_mirror[lane][entry][10]) begin
        int start = int'(shadow_mirror[lane][entry][9:0]);
        if (start <= 992 && (!any_valid || start >= last_start + 32)) begin
          any_valid = 1'b1;
          last_start = start;
        end else begin
          mask[entry] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [15:0] gate_address(input int lane, input int entry);
    return 16'(32'h1000 + 32'h80 * lane + 4 * entry);
  endfunction

  function automatic logic [15:0] spectrum_address_of(input int lane, input int word);
    return 16'(32'h8000 + 32'h800 * lane + 4 * word);
  endfunction

  task automatic write_gate(input int lane, input int entry, input bit enable, input int start);
    int tag;
    tag = write_word(gate_address(lane, entry), {enable, 7'h2A, 14'h1234, 10'(start)});
    shadow_mirror[lane][entry] = {enable, 10'(start)};
  endtask

  localparam logic [31:0] LANE_MASK = 32'(2 ** LANES - 1);

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Sequence
  int tag;
  int handshake_clk;
  int handshake_hclk;
  int okay_count;
  int error_count;
  int value;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 32; entry++) begin
        shadow_mirror[lane][entry] = 11'd0;
      end
    end

    // Both resets at their minimum lengths, released apart
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge hclk);
    #2000;
    hresetn_request = 1'b1;
    wait_compute_ready();

    // Plain reads, IDLE between them
    $display("-- registers");
    tag = read_word(16'h0000, ID_VALUE);
    drain();
    tag = read_word(16'h0004, 32'd0);
    tag = read_word(16'h0008, 32'd0);
    tag = read_word(16'h000C, 32'd0);
    tag = read_word(16'h0010, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      tag = read_word(16'(16'h0014 + 4 * lane), 32'd0);
    end
    drain();

    // Handshake length, measured once
    tag = write_word(16'h0004, 32'h0000_0011);
    drain();
    handshake_hclk = int'((outcomes[tag].done_time - outcomes[tag].accept_time) / (2 * HCLK_HALF));
    handshake_clk = int'((outcomes[tag].done_time - outcomes[tag].accept_time) / (2 * CLK_HALF)) + 1;
    $display("CONTROL write: %0d hclk cycles from address phase to completion (%0d clk edges)",
             handshake_hclk, handshake_clk);
    tag = read_word(16'h0000, ID_VALUE);
    drain();
    report_length(tag, "ID read");
    tag = read_word(gate_address(0, 0), 32'd0);
    drain();
    report_length(tag, "GATE_0 read");
    tag = read_word(spectrum_address_of(LANES - 1, 0), spectrum_word(LANES - 1, 9'd0));
    drain();
    report_length(tag, "SPECTRUM read, lane data after 4 edges");

    // CONTROL and FREEZE keep only their own bits
    tag = read_word(16'h0004, 32'h0000_0011);
    tag = write_word(16'h0004, 32'hFFFF_FFE5);
    tag = read_word(16'h0004, 32'h0000_0005);
    tag = write_word(16'h0010, 32'hFFFF_FFFF);
    tag = read_word(16'h0010, 32'(2 ** LANES - 1));
    drain();
    check(power_shift == 5'd5, "power_shift output");
    check(freeze == LANES'(2 ** LANES - 1), "freeze output");
    for (int lane = 0; lane < LANES; lane++) begin
      pulse_boundary(lane);
    end
    repeat (4) @(posedge clk);
    last_sweep = 8'hA7;
    status_rdrop = 4'h9;
    tag = read_word(16'h0008, {4'd0, 4'h9, 8'hA7, 8'd0, 4'(2 ** LANES - 1), 4'd0});
    tag = write_word(16'h0010, 32'h0000_0002);
    tag = read_word(16'h0010, 32'h0000_0002 & LANE_MASK);
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      pulse_boundary(lane);
    end
    repeat (4) @(posedge clk);
    tag = read_word(16'h0008, {4'd0, 4'h9, 8'hA7, 8'd0, 4'd2 & 4'(LANE_MASK), 4'd0});
    tag = write_word(16'h0010, 32'h0000_0000);
    drain();

    // Gate tables, back to back
    $display("-- gate tables");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 32; entry++) begin
        write_gate(lane, entry, 1'(($urandom % 3) != 0), int'($urandom % 1024));
      end
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 32; entry++) begin
        tag = read_word(gate_address(lane, entry), {shadow_mirror[lane][entry][10], 21'd0, shadow_mirror[lane][entry][9:0]});
      end
    end
    drain();

    // Reads and writes mixed back to back, some SEQ
    for (int step = 0; step < 40; step++) begin
      automatic int lane = step % LANES;
      automatic int entry = (step * 7) % 32;
      if (step % 3 == 0) begin
        write_gate(lane, entry, 1'b1, step * 20);
      end else if (step % 3 == 1) begin
        tag = push(1'b0, gate_address(lane, entry), 32'd0, EXPECT_OKAY, 1'b1,
                   {shadow_mirror[lane][entry][10], 21'd0, shadow_mirror[lane][entry][9:0]}, 3'd2, SEQ);
      end else begin
        tag = read_word(spectrum_address_of(lane, step * 11), spectrum_word(lane, 9'(step * 11)));
      end
    end
    drain();

    // IDLE, BUSY and unselected phases between transfers
    tag = push(1'b0, 16'h0000, 32'd0, EXPECT_OKAY, 1'b0, 32'd0, 3'd2, IDLE);
    tag = read_word(16'h0000, ID_VALUE);
    tag = push(1'b0, 16'h0000, 32'd0, EXPECT_OKAY, 1'b0, 32'd0, 3'd2, BUSY);
    tag = read_word(16'h0000, ID_VALUE);
    tag = push(1'b1, 16'h0004, 32'h1F, EXPECT_OKAY, 1'b0, 32'd0, 3'd2, NONSEQ, 1'b0);
    tag = read_word(16'h0004, 32'h0000_0005);
    tag = push(1'b1, 16'h0004, 32'h1F, EXPECT_OKAY, 1'b0, 32'd0, 3'd2, BUSY);
    tag = push(1'b1, 16'h0004, 32'h1F, EXPECT_OKAY, 1'b0, 32'd0, 3'd0, IDLE);
    tag = read_word(16'h0004, 32'h0000_0005);
    drain();

    // Spectra of every lane, first and last words included
    $display("-- spectra");
    for (int lane = 0; lane < LANES; lane++) begin
      tag = read_word(spectrum_address_of(lane, 0), spectrum_word(lane, 9'd0));
      tag = read_word(spectrum_address_of(lane, 1), spectrum_word(lane, 9'd1));
      tag = read_word(spectrum_address_of(lane, 256), spectrum_word(lane, 9'd256));
      tag = read_word(spectrum_address_of(lane, 511), spectrum_word(lane, 9'd511));
    end
    drain();

    // Commit
    $display("-- commit");
    for (int entry = 0; entry < 32; entry++) begin
      write_gate(0, entry, 1'b0, 0);
    end
    write_gate(0, 0, 1'b1, 992);
    write_gate(0, 1, 1'b1, 0);
    write_gate(0, 2, 1'b1, 32);
    if (LANES > 1) begin
      write_gate(1, 3, 1'b1, 1000);
    end
    drain();
    tag = write_word(16'h000C, 32'h0000_0001);
    drain();
    report_length(tag, "COMMIT write, 33-edge check");
    check(commit_pending[0] && !commit_busy[0], "lane 0 pending once its COMMIT write completes");
    tag = read_word(16'h0014, expected_reject(0));
    tag = read_word(16'h000C, 32'h0000_0001);
    tag = read_word(16'h0008, {4'd0, 4'h9, 8'hA7, 8'd0, 4'd2 & 4'(LANE_MASK), 4'd1});
    drain();
    check(expected_reject(0) == 32'h0000_0006, "bench reference of {992, 0, 32}");

    // A commit while pending, and a table write while pending, change nothing
    tag = write_word(16'h000C, 32'h0000_0001, EXPECT_ERROR);
    tag = write_word(16'h000C, 32'h0000_0003, EXPECT_ERROR);
    tag = write_word(gate_address(0, 5), 32'h8000_0100, EXPECT_ERROR);
    tag = read_word(gate_address(0, 5), 32'd0);
    drain();
    check(commits.sum() == 1, "refused commits reached a lane");

    // Other lanes may commit meanwhile, all at once
    if (LANES > 1) begin
      tag = write_word(16'h000C, LANE_MASK & ~32'd1);
      drain();
      for (int lane = 1; lane < LANES; lane++) begin
        tag = read_word(16'(16'h0014 + 4 * lane), expected_reject(lane));
      end
      tag = read_word(16'h000C, LANE_MASK);
      drain();
    end

    // Boundaries clear the pending bits
    for (int lane = 0; lane < LANES; lane++) begin
      pulse_boundary(lane);
    end
    repeat (4) @(posedge clk);
    tag = read_word(16'h000C, 32'h0000_0000);
    write_gate(0, 5, 1'b1, 100);
    tag = read_word(gate_address(0, 5), 32'h8000_0064);
    drain();

    // Commit bits at or above LANES
    tag = write_word(16'h000C, 32'(1 << LANES), EXPECT_ERROR);
    tag = write_word(16'h000C, 32'h8000_0001, EXPECT_ERROR);
    tag = write_word(16'h000C, 32'h0000_0000);
    tag = read_word(16'h000C, 32'h0000_0000);
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      check(commits[lane] == 1, $sformatf("lane %0d took %0d commits, expected 1", lane, commits[lane]));
    end

    // Address phase errors
    $display("-- errors");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        tag = push(1'b0, 16'h0000, 32'd0, EXPECT_ERROR, 1'b0, 32'd0, 3'(size));
        tag = push(1'b1, 16'h0004, 32'h1F, EXPECT_ERROR, 1'b0, 32'd0, 3'(size));
      end
    end
    tag = read_any(16'h0001, EXPECT_ERROR);
    tag = read_any(16'h0006, EXPECT_ERROR);
    tag = write_word(16'h0007, 32'h1F, EXPECT_ERROR);
    tag = write_word(16'h1002, 32'h8000_0000, EXPECT_ERROR);
    tag = read_any(16'h8003, EXPECT_ERROR);
    tag = read_any(16'(16'h0014 + 4 * LANES), EXPECT_ERROR);
    tag = read_any(16'h0024, EXPECT_ERROR);
    tag = read_any(16'h0100, EXPECT_ERROR);
    tag = read_any(16'h0FFC, EXPECT_ERROR);
    tag = read_any(16'h1200, EXPECT_ERROR);
    tag = read_any(16'h2000, EXPECT_ERROR);
    tag = read_any(16'h4000, EXPECT_ERROR);
    tag = read_any(16'h7FFC, EXPECT_ERROR);
    tag = read_any(16'hA000, EXPECT_ERROR);
    tag = read_any(16'hFFFC, EXPECT_ERROR);
    tag = read_any(gate_address(LANES, 0), EXPECT_ERROR);
    tag = write_word(gate_address(LANES, 31), 32'h8000_0000, EXPECT_ERROR);
    tag = read_any(spectrum_address_of(LANES, 0), EXPECT_ERROR);
    tag = read_any(spectrum_address_of(LANES, 511), EXPECT_ERROR);
    tag = write_word(16'h0000, 32'h0, EXPECT_ERROR);
    tag = write_word(16'h0008, 32'h0, EXPECT_ERROR);
    tag = write_word(16'h0014, 32'h0, EXPECT_ERROR);
    tag = write_word(16'(16'h0014 + 4 * (LANES - 1)), 32'h0, EXPECT_ERROR);
    tag = write_word(spectrum_address_of(0, 0), 32'h0, EXPECT_ERROR);
    tag = write_word(spectrum_address_of(LANES - 1, 511), 32'h0, EXPECT_ERROR);
    tag = read_word(16'h0004, 32'h0000_0005);
    tag = read_word(16'h0000, ID_VALUE);
    drain();
    check(lane_faults.sum() == 0, "lane stand-ins saw a refused access");


    // Transfers in the first three hclk cycles after hresetn rises
    $display("-- bus reset release");
    for (int cycle = 1; cycle <= 3; cycle++) begin
      int first_tag;
      bus_reset_assert();
      bus_reset_release_after_minimum();
      if (cycle > 1) begin
        repeat (cycle - 1) @(posedge hclk);
        #2000;
      end
      first_tag = write_word(16'h0004, 32'(cycle + 8));
      tag = read_word(16'h0004, 32'(cycle + 8));
      drain();
      check(outcomes[first_tag].accept_time - release_time == longint'(cycle) * 2 * HCLK_HALF,
            $sformatf("first transfer after hresetn not sampled in hclk cycle %0d", cycle));
    end

    // Every transfer is refused while the compute side is in reset
    $display("-- compute reset");
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge hclk);
    tag = read_any(16'h0000, EXPECT_ERROR);
    tag = write_word(16'h0004, 32'h1F, EXPECT_ERROR);
    tag = read_any(gate_address(0, 0), EXPECT_ERROR);
    tag = read_any(spectrum_address_of(1, 3), EXPECT_ERROR);
    tag = write_word(16'h000C, 32'h1, EXPECT_ERROR);
    tag = push(1'b0, 16'h0000, 32'd0, EXPECT_ERROR, 1'b0, 32'd0, 3'd0);
    drain();
    rst_n <= 1'b1;
    wait_compute_ready();
    tag = read_word(16'h0004, 32'd0);
    tag = read_word(16'h0010, 32'd0);
    tag = read_word(gate_address(0, 5), 32'd0);
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 32; entry++) begin
        shadow_mirror[lane][entry] = 11'd0;
      end
    end

    // rst_n for 16 clk edges from each clk edge of one handshake
    $display("-- rst_n across a handshake");
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < handshake_clk + 4; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        tag = write_word(16'h0004, 32'h0000_000A);
        drain();
        if (kind == 0) begin
          tag = write_word(16'h0004, 32'h0000_0015, EXPECT_ANY);
        end else begin
          tag = read_word(16'h0004, 32'h0000_000A, EXPECT_ANY);
        end
        @(transfer_accepted);
        repeat (offset) @(posedge clk);
        rst_n <= 1'b0;
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
        wait_done(tag);
        if (outcomes[tag].error) begin
          error_count++;
        end else begin
          okay_count++;
        end
        wait_compute_ready();
        tag = read_word(16'h0004, 32'd0);
        drain();
      end
    end
    $display("rst_n sweep: %0d offsets x 2 transfers, %0d OKAY, %0d ERROR", handshake_clk + 4, okay_count, error_count);
    check(okay_count > 0 && error_count > 0, "rst_n sweep reached both outcomes");

    // hresetn for 8 hclk edges from each hclk edge of one handshake
    $display("-- hresetn across a handshake");
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < handshake_hclk + 3; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int cut_tag;
        automatic int word = 100 + offset;
        tag = write_word(16'h0004, 32'h0000_000A);
        drain();
        if (kind == 0) begin
          cut_tag = write_word(16'h0004, 32'h0000_0015, EXPECT_ANY);
        end else begin
          cut_tag = read_word(spectrum_address_of(LANES - 1, word), spectrum_word(LANES - 1, 9'(word)), EXPECT_ANY);
        end
        @(transfer_accepted);
        repeat (offset) @(posedge hclk);
        #2000;
        hresetn = 1'b0;
        hresetn_request = 1'b0;
        bus_reset_release_after_minimum();
        tag = read_any(16'h0004);
        drain();
        check(outcomes[cut_tag].done, "cut transfer neither completed nor abandoned");
        if (outcomes[cut_tag].abandoned) begin
          error_count++;
        end else begin
          okay_count++;
        end
        value = int'(outcomes[tag].read_data);
        check(value == 32'h0A || value == 32'h15, $sformatf("CONTROL 0x%08h after a cut write", value));
        tag = read_word(16'h0004, 32'(value));
        tag = read_word(spectrum_address_of(LANES - 1, 7), spectrum_word(LANES - 1, 9'd7));
        drain();
      end
    end
    $display("hresetn sweep: %0d offsets x 2 transfers, %0d completed, %0d abandoned", handshake_hclk + 3, okay_count, error_count);
    check(okay_count > 0 && error_count > 0, "hresetn sweep reached both outcomes");

    // A commit cut by hresetn leaves the lane busy, so a new one is refused
    $display("-- commit cut by hresetn");
    value = commits[LANES - 1];
    tag = write_word(16'h000C, 32'(1 << (LANES - 1)), EXPECT_ANY);
    @(transfer_accepted);
    repeat (5) @(posedge hclk);
    #2000;
    hresetn = 1'b0;
    hresetn_request = 1'b0;
    bus_reset_release_after_minimum();
    tag = write_word(16'h000C, 32'(1 << (LANES - 1)), EXPECT_ERROR);
    drain();
    check(commits[LANES - 1] == value + 1, "cut commit reached the lane exactly once");
    repeat (60) @(posedge clk);
    pulse_boundary(LANES - 1);
    repeat (4) @(posedge clk);
    tag = read_word(16'h000C, 32'd0);
    drain();

    // Both resets at their minimum lengths from each hclk edge of a handshake
    $display("-- both resets across a handshake");
    for (int offset = 0; offset < handshake_hclk + 3; offset++) begin
      tag = write_word(16'h0004, 32'h0000_000A);
      drain();
      tag = write_word(16'h0004, 32'h0000_0015, EXPECT_ANY);
      @(transfer_accepted);
      repeat (offset) @(posedge hclk);
      #2000;
      hresetn = 1'b0;
      hresetn_request = 1'b0;
      rst_n = 1'b0;
      fork
        begin
          repeat (16) @(posedge clk);
          rst_n <= 1'b1;
        end
        begin
          bus_reset_release_after_minimum();
        end
      join
      tag = read_any(16'h0004, EXPECT_ANY);
      drain();
      check(outcomes[tag].error || outcomes[tag].read_data == 32'd0, "CONTROL not cleared by rst_n");
      wait_compute_ready();
      tag = read_word(16'h0004, 32'd0);
      tag = write_word(16'h0004, 32'h0000_0003);
      tag = read_word(16'h0004, 32'h0000_0003);
      drain();
    end

    $display("-- done");
    $display("host: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "host bench failed");
    end
    $finish;
  end

endmodule
