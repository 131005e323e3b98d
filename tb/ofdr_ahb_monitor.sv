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

  // rst_n at the last clk edges, to tell whether a request can have
  // reached the compute side
  localparam int HISTORY = 64;

  realtime clk_times [HISTORY];
  bit      clk_reset_low [HISTORY];
  int      clk_count = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      clk_times[i] = 0.0;
      clk_reset_low[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_times[clk_count % HISTORY] = $realtime;
    clk_reset_low[clk_count % HISTORY] = (rst_n !== 1'b1);
    clk_count = clk_count + 1;
  end

  // The request passes a two-stage synchronizer, so the compute side can
  // act on it no earlier than the second clk edge after the address phase.
  // With rst_n low at the address phase or at either of those edges the
  // transfer must end in ERROR.
  function automatic bit reset_before_request(input realtime address_time);
    int found;
    found = 0;
    for (int back = HISTORY - 1; back >= 1 && found < 2; back--) begin
      int index;
      if (clk_count - back < 0) begin
        continue;
      end
      index = (clk_count - back) % HISTORY;
      if (clk_times[index] > address_time) begin
        found++;
        if (clk_reset_low[index]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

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
  bit          address_in_reset = 1'b0;

  always @(posedge hclk) begin
    hclk_edge = hclk_edge + 1;
    if (sampled_hresetn !== 1'b1) begin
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
        address_in_reset = rst_n !== 1'b1;
      end
      reset_before = 1'b0;
    end
  end

  task automatic check_response();
    string transfer;
    transfer = $sformatf("hclk edge %0d: %s 0x%04h size %0d", hclk_edge,
                         data_write ? string'("write") : string'("read"), data_address, data_size);
    if ($isunknown(sampled_hreadyout) || $isunknown(sampled_hresp)) begin
      fail($sformatf("hclk edge %0d: hreadyout %b hresp %b unknown", hclk_edge, sampled_hreadyout, sampled_hresp));
      return;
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
      end
    end else if (sampled_hreadyout === 1'b1) begin
      if (address_in_reset || reset_before_request(address_time)) begin
        fail($sformatf("%s: OKAY although rst_n was low before the request could reach the compute side",
                       transfer));
      end
      // Spectrum words never written since power-up have no defined value.
      if (!data_write && data_address < 16'h8000 && $isunknown(sampled_hrdata)) begin
        fail($sformatf("%s: OKAY with unknown read data %08h", transfer, sampled_hrdata));
      end
      data_phase = 1'b0;
    end
  endtask

endmodule
