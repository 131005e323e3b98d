// Unit testbench of the bridge's bus side against its synchronized inputs
`timescale 1ps / 1ps

module tb_host_bus;

  parameter int LANES = 3;

  localparam int HCLK_HALF = 7692;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Falling edges from the request seen high to the acknowledge driven high
  localparam int ACKNOWLEDGE_STEP = 3;
  localparam int RESET_STEPS = 6;
  localparam int STEPS = ACKNOWLEDGE_STEP + 14;
  localparam int NO_RESET = 1000;

  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  always #HCLK_HALF hclk = ~hclk;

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

  // Compute side, as its synchronizers deliver it
  logic        request_level;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_synced = 1'b0;
  logic [31:0] response_data = 32'd0;
  logic        response_error = 1'b0;
  logic        bus_reset_flag;
  logic        compute_reset_synced = 1'b0;

  ofdr_host_bus #(
    .LANES (LANES)
  ) u_bus (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .request_level        (request_level),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge_synced   (acknowledge_synced),
    .response_data        (response_data),
    .response_error       (response_error),
    .bus_reset_flag       (bus_reset_flag),
    .compute_reset_synced (compute_reset_synced)
  );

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

  function automatic string response_name(input bit error);
    string name;
    name = error ? "ERROR" : "OKAY";
    return name;
  endfunction

  function automatic string direction_name(input bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  // Master. Everything is driven and sampled at falling edges, so the
  // bridge sees each change at the next rising edge.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit error, output logic [31:0] read_data, output bit protocol_ok);
    bit first_error_cycle;

    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);

    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? data : 32'($urandom);
    first_error_cycle = 1'b0;
    protocol_ok = 1'b1;
    for (int cycle = 0; cycle < 100 && !ahb_hreadyout; cycle++) begin
      first_error_cycle = ahb_hresp;
      @(negedge hclk);
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (!ahb_hreadyout || (error && !first_error_cycle)) begin
      protocol_ok = 1'b0;
    end
    @(negedge hclk);
  endtask

  // Compute side stand-in. The acknowledge rises ACKNOWLEDGE_STEP falling
  // edges after the request is seen, and the compute reset indication rises
  // reset_offset edges after that. A reset ahead of the acknowledge stops
  // the access, so no acknowledge follows it.
  task automatic compute_side(input int reset_offset, input bit refuse, input logic [31:0] data,
                              output bit request_seen, output logic [13:0] address_seen,
                              output logic [31:0] data_seen);
    int step;
    int reset_step;

    request_seen = 1'b0;
    for (int cycle = 0; cycle < 20 && !request_level; cycle++) begin
      @(negedge hclk);
    end
    request_seen = request_level;
    address_seen = request_address;
    data_seen = request_data;
    response_data = data;
    response_error = refuse;

    reset_step = ACKNOWLEDGE_STEP + reset_offset;
    for (step = 0; step < STEPS; step++) begin
      if (step == ACKNOWLEDGE_STEP && reset_offset >= 0) begin
        acknowledge_synced = 1'b1;
      end
      if (step == reset_step) begin
        compute_reset_synced = 1'b1;
      end
      if (step > ACKNOWLEDGE_STEP && !request_level) begin
        acknowledge_synced = 1'b0;
      end
      if (step == reset_step + RESET_STEPS) begin
        compute_reset_synced = 1'b0;
        acknowledge_synced = 1'b0;
      end
      @(negedge hclk);
    end
    response_data = 32'($urandom);
    response_error = 1'($urandom);
  endtask

  // One transfer with a compute reset placed against its acknowledge
  task automatic run_case(input string name, input bit write, input int reset_offset, input bit refuse,
                          input bit expect_error);
    logic [15:0] address;
    logic [31:0] write_data;
    logic [31:0] response;
    bit          error;
    logic [31:0] read_data;
    bit          protocol_ok;
    bit          request_seen;
    logic [13:0] address_seen;
    logic [31:0] data_seen;
    string       label;

    address = write ? 16'h0004 : 16'h8000 + 16'(4 * ($urandom % 512));
    write_data = $urandom;
    response = $urandom;
    label = $sformatf("%s, %s", name, direction_name(write));

    fork
      transfer(write, address, write_data, error, read_data, protocol_ok);
      compute_side(reset_offset, refuse, response, request_seen, address_seen, data_seen);
    join

    check(request_seen, $sformatf("%s: no request", label));
    check(address_seen == address[15:2], $sformatf("%s: request address 0x%04h", label, address_seen));
    if (write) begin
      check(data_seen == write_data, $sformatf("%s: request data 0x%08h, expected 0x%08h", label, data_seen, write_data));
    end
    check(protocol_ok, $sformatf("%s: ERROR response not in two cycles, or no response", label));
    check(error == expect_error, $sformatf("%s: %s, expected %s", label, response_name(error),
                                           response_name(expect_error)));
    if (!write && !error) begin
      check(read_data == response, $sformatf("%s: read 0x%08h, expected 0x%08h", label, read_data, response));
    end
    check(!request_level, $sformatf("%s: request still high", label));

    // A clean transfer afterwards must be served
    response = $urandom;
    fork
      transfer(1'b0, 16'h0000, 32'd0, error, read_data, protocol_ok);
      compute_side(NO_RESET, 1'b0, response, request_seen, address_seen, data_seen);
    join
    check(!error && read_data == response && protocol_ok, $sformatf("%s: the next read was not served", label));
  endtask

  // Edges at which the bridge waits and sees both inputs rise together
  int same_edge_count = 0;

  always @(posedge hclk) begin
    if (request_level && acknowledge_synced && compute_reset_synced) begin
      same_edge_count++;
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  bit write;

  initial begin
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge hclk);

    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      run_case("no compute reset", write, NO_RESET, 1'b0, 1'b0);
      run_case("compute reset two edges ahead of the acknowledge", write, -2, 1'b0, 1'b1);
      run_case("compute reset one edge ahead of the acknowledge", write, -1, 1'b0, 1'b1);
      run_case("acknowledge and compute reset on the same edge", write, 0, 1'b0, 1'b0);
      run_case("compute reset one edge after the acknowledge", write, 1, 1'b0, 1'b0);
      run_case("compute reset two edges after the acknowledge", write, 2, 1'b0, 1'b0);
      run_case("refused access, acknowledge and compute reset on the same edge", write, 0, 1'b1, 1'b1);
    end

    check(same_edge_count == 4, $sformatf("%0d edges with acknowledge and compute reset together, expected 4",
                                          same_edge_count));
    $display("host bus: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "host bus bench failed");
    end
    $finish;
  end

endmodule
