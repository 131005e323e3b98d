`timescale 1ns / 1ps

// AHB-Lite subordinate checks on the block's bus outputs
module ofdr_ahb_monitor (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  output int          error_count
);

  localparam int SHOWN_FAILURES = 40;

  initial begin
    error_count = 0;
  end

  task automatic fail(input string message);
    error_count++;
    if (error_count <= SHOWN_FAILURES) begin
      $display("FAIL %s", message);
    end else if (error_count == SHOWN_FAILURES + 1) begin
      $display("FAIL (further bus protocol failures are counted only)");
    end
  endtask

  // Compute reset intervals in time. The logic behind the bridge is in
  // reset from the fall of rst_n until the reset synchronizer releases, at
  // the second clk edge with rst_n high (r + 1 for the first such edge r).
  localparam int RESETS = 64;

  // The compute side's reset flag, which the bus side sees through its own
  // synchronizer, stays high one clk edge longer, until edge r + 2.
  realtime reset_start [RESETS];
  realtime reset_end [RESETS];
  realtime flag_end [RESETS];
  int      reset_count = 0;
  bit      compute_in_reset = 1'b1;
  bit      flag_high = 1'b1;
  int      high_edges = 0;

  initial begin
    reset_start[0] = 0.0;
    reset_end[0] = 1.0e30;
    flag_end[0] = 1.0e30;
    reset_count = 1;
  end

  always @(negedge rst_n) begin
    if (!compute_in_reset) begin
      if (flag_high) begin
        flag_end[(reset_count - 1) % RESETS] = $realtime;
      end
      reset_start[reset_count % RESETS] = $realtime;
      reset_end[reset_count % RESETS] = 1.0e30;
      flag_end[reset_count % RESETS] = 1.0e30;
      reset_count = reset_count + 1;
      compute_in_reset = 1'b1;
      flag_high = 1'b1;
    end
    high_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      high_edges = 0;
    end else if (flag_high) begin
      high_edges = high_edges + 1;
      if (high_edges == 2) begin
        reset_end[(reset_count - 1) % RESETS] = $realtime;
        compute_in_reset = 1'b0;
      end
      if (high_edges == 3) begin
        flag_end[(reset_count - 1) % RESETS] = $realtime;
        flag_high = 1'b0;
      end
    end
  end

  function automatic bit flag_high_at(input realtime sample_time);
    for (int back = 1; back <= RESETS && back <= reset_count; back++) begin
      int index;
      index = (reset_count - back) % RESETS;
      if (reset_start[index] <= sample_time && flag_end[index] > sample_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reset_overlaps(input realtime from_time, input realtime to_time);
    for (int back = 1; back <= RESETS && back <= reset_count; back++) begin
      int index;
      index = (reset_count - back) % RESETS;
      if (reset_start[index] <= to_time && reset_end[index] >= from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Times of the last hclk edges. The acknowledge of an OKAY is first
  // sampled three edges before the edge that completes the transfer.
  localparam int HCLK_HISTORY = 8;
  localparam int ACKNOWLEDGE_EDGES = 3;

  realtime hclk_times [HCLK_HISTORY];

  // The block's outputs are taken at the falling edge, which is what the
  // next rising edge registers. The bench never changes bus inputs in the
  // time step of a rising hclk edge, so those are read at the edge itself.
  logic        sampled_hresetn = 1'b0;
  logic        sampled_hready = 1'b0;
  logic [31:0] sampled_hrdata = '0;
  logic        sampled_hreadyout = 1'b0;
  logic        sampled_hresp = 1'b0;

  always @(negedge hclk) begin
    sampled_hresetn <= hresetn;
    sampled_hready <= ahb_hready;
    sampled_hrdata <= ahb_hrdata;
    sampled_hreadyout <= ahb_hreadyout;
    sampled_hresp <= ahb_hresp;
  end

  int          hclk_edge = -1;
  bit          reset_seen = 1'b0;
  bit          reset_before = 1'b0;
  bit          data_phase = 1'b0;
  bit          data_write = 1'b0;
  logic [15:0] data_address = '0;
  logic [2:0]  data_size = '0;
  bit          error_first = 1'b0;
  realtime     address_time = 0.0;
  int          address_edge = 0;
  logic [31:0] read_data_held = '0;

  always @(posedge hclk) begin
    hclk_edge = hclk_edge + 1;
    hclk_times[hclk_edge % HCLK_HISTORY] = $realtime;
    if (sampled_hresetn !== 1'b1) begin
      if (reset_before && sampled_hrdata !== '0) begin
        fail($sformatf("hclk edge %0d: hrdata %08h during hresetn, expected 0", hclk_edge, sampled_hrdata));
      end
      read_data_held = '0;
      if (reset_before && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)) begin
        fail($sformatf("hclk edge %0d: hreadyout %b hresp %b during hresetn, expected 1 0", hclk_edge,
                       sampled_hreadyout, sampled_hresp));
      end
      reset_seen = 1'b1;
      reset_before = 1'b1;
      data_phase = 1'b0;
      error_first = 1'b0;
    end else if (reset_seen) begin
      check_response();
      if (sampled_hready === 1'b1) begin
        data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
        data_write = ahb_hwrite;
        data_address = ahb_haddr;
        data_size = ahb_hsize;
        address_time = $realtime;
        address_edge = hclk_edge;
      end
      reset_before = 1'b0;
    end
  end

  // An ERROR decided after the address phase, for a transfer that the
  // compute side never refuses (all but COMMIT and GATE writes), must come
  // from the compute reset flag. The decision edge is the one before the
  // first ERROR cycle, and it acts on the flag as the first synchronizer
  // stage took it two edges earlier.
  task automatic check_late_error(input string transfer);
    bit refusable;
    refusable = data_write && (data_address == 16'h000C || data_address[15:9] == 7'h08);
    if (hclk_edge - 1 == address_edge || refusable) begin
      return;
    end
    if (!flag_high_at(hclk_times[(hclk_edge - 3) % HCLK_HISTORY])) begin
      fail($sformatf("%s: ERROR although the compute reset flag was low at hclk edge %0d", transfer,
                     hclk_edge - 3));
    end
  endtask

  task automatic check_response();
    string   transfer;
    realtime acknowledge_time;
    bit      read_okay;
    transfer = $sformatf("hclk edge %0d: %s 0x%04h size %0d", hclk_edge,
                         data_write ? string'("write") : string'("read"), data_address, data_size);
    if ($isunknown(sampled_hreadyout) || $isunknown(sampled_hresp)) begin
      fail($sformatf("hclk edge %0d: hreadyout %b hresp %b unknown", hclk_edge, sampled_hreadyout, sampled_hresp));
      return;
    end
    // Only a read that ends with OKAY changes the read data.
    read_okay = data_phase && !data_write && !error_first && sampled_hreadyout === 1'b1 && sampled_hresp === 1'b0;
    if (read_okay) begin
      read_data_held = sampled_hrdata;
    end else if (sampled_hrdata !== read_data_held) begin
      fail($sformatf("hclk edge %0d: hrdata changed from %08h to %08h without a read that got OKAY", hclk_edge,
                     read_data_held, sampled_hrdata));
      read_data_held = sampled_hrdata;
    end

    if (!data_phase) begin
      if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0) begin
        fail($sformatf("hclk edge %0d: hreadyout %b hresp %b with no transfer in its data phase, expected a zero-wait OKAY",
                       hclk_edge, sampled_hreadyout, sampled_hresp));
      end
      return;
    end
    if (error_first) begin
      if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b1) begin
        fail($sformatf("%s: ERROR response not completed in its second cycle (hreadyout %b hresp %b)", transfer,
                       sampled_hreadyout, sampled_hresp));
      end
      error_first = 1'b0;
      data_phase = 1'b0;
    end else if (sampled_hresp === 1'b1) begin
      if (sampled_hreadyout === 1'b1) begin
        fail($sformatf("%s: ERROR with hreadyout high in its first cycle", transfer));
        data_phase = 1'b0;
      end else begin
        error_first = 1'b1;
        check_late_error(transfer);
      end
    end else if (sampled_hreadyout === 1'b1) begin
      acknowledge_time = hclk_times[(hclk_edge - ACKNOWLEDGE_EDGES) % HCLK_HISTORY];
      if (reset_overlaps(address_time, acknowledge_time)) begin
        fail($sformatf("%s: OKAY although the compute side was in reset between the address phase and hclk edge %0d",
                       transfer, hclk_edge - ACKNOWLEDGE_EDGES));
      end
      // Spectrum words never written since power-up have no defined value.
      if (!data_write && data_address < 16'h8000 && $isunknown(sampled_hrdata)) begin
        fail($sformatf("%s: OKAY with unknown read data %08h", transfer, sampled_hrdata));
      end
      data_phase = 1'b0;
    end
  endtask

endmodule
