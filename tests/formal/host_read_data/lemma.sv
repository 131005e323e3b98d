// Every acknowledge that the bus side takes answers its own request. An
// acknowledged read with response_error set is the only state in which the
// read data load with and without that term differ.
module lemma (
  input logic                hclk,
  input logic                hresetn,
  input logic                clk,
  input logic                reset_n,
  input logic                ahb_hsel,
  input logic [15:0]         ahb_haddr,
  input logic [1:0]          ahb_htrans,
  input logic                ahb_hwrite,
  input logic [2:0]          ahb_hsize,
  input logic [31:0]         ahb_hwdata,
  input logic                ahb_hready,
  input logic [2:0][10:0]    table_read_data,
  input logic [2:0]          commit_busy,
  input logic [2:0]          commit_pending,
  input logic [2:0][31:0]    reject_mask,
  input logic [2:0]          boundary_frozen,
  input logic [2:0][31:0]    spectrum_data,
  input logic [2:0]          spectrum_done,
  input logic [7:0]          last_sweep,
  input logic [3:0]          status_rdrop
);

  localparam int LANES = 3;

  typedef struct packed {
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [2:0]  table_write;
    logic [4:0]  table_entry;
    logic        table_enable;
    logic [9:0]  table_start;
    logic [2:0]  commit_request;
    logic [2:0]  freeze;
    logic [4:0]  power_shift;
    logic [2:0]  spectrum_read;
    logic [8:0]  spectrum_address;
  } outputs_t;

  outputs_t host_out;

  ofdr_host #(.LANES(LANES)) u_host (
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
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (host_out.hrdata),
    .ahb_hreadyout    (host_out.hreadyout),
    .ahb_hresp        (host_out.hresp),
    .table_write      (host_out.table_write),
    .table_entry      (host_out.table_entry),
    .table_enable     (host_out.table_enable),
    .table_start      (host_out.table_start),
    .table_read_data  (table_read_data),
    .commit_request   (host_out.commit_request),
    .commit_busy      (commit_busy),
    .commit_pending   (commit_pending),
    .reject_mask      (reject_mask),
    .freeze           (host_out.freeze),
    .power_shift      (host_out.power_shift),
    .boundary_frozen  (boundary_frozen),
    .spectrum_read    (host_out.spectrum_read),
    .spectrum_address (host_out.spectrum_address),
    .spectrum_data    (spectrum_data),
    .spectrum_done    (spectrum_done),
    .last_sweep       (last_sweep),
    .status_rdrop     (status_rdrop)
  );

  // Reset lengths. Each reset lasts at least 16 clk and 8 hclk edges: its
  // own minimum, with the other clock running at about half or twice the rate.
  localparam int BUS_RESET_CLK_EDGES = 16;

  logic compute_reset_hold;
  logic bus_reset_hold;
  logic first;

  formal_reset_hold u_compute_reset_rule (
    .clk        (clk),
    .hclk       (hclk),
    .reset_n    (reset_n),
    .clk_edges  (5'd16),
    .hclk_edges (5'd8),
    .hold       (compute_reset_hold)
  );

  formal_reset_hold u_bus_reset_rule (
    .clk        (clk),
    .hclk       (hclk),
    .reset_n    (hresetn),
    .clk_edges  (5'(BUS_RESET_CLK_EDGES)),
    .hclk_edges (5'd8),
    .hold       (bus_reset_hold)
  );

  formal_first_step u_first (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!reset_n);
      assume (!hresetn);
    end
    if (compute_reset_hold) begin
      assume (!reset_n);
    end
    if (bus_reset_hold) begin
      assume (!hresetn);
    end
  end

`ifdef CLOCK_RATIO
  logic clocks_ok;

  formal_clock_ratio u_clock_ratio (
    .clk  (clk),
    .hclk (hclk),
    .ok   (clocks_ok)
  );

  always_comb begin
    assume (clocks_ok);
  end
`endif

`ifdef ONE_COMPUTE_RESET
  logic compute_released;

  always_ff @(posedge clk) begin
    if (first) begin
      compute_released <= 1'b0;
    end else if (reset_n) begin
      compute_released <= 1'b1;
    end
  end

  always_comb begin
    if (compute_released) begin
      assume (reset_n);
    end
  end
`endif

  // The term that the mutant drops decides nothing, and every acknowledge
  // that the bus side takes answers its own request words.
  always_comb begin
    assert (!(u_host.u_bus.state == 3'd3 && u_host.acknowledge_synced
              && !u_host.request_write && u_host.response_error));
    if (u_host.u_bus.state == 3'd3 && u_host.acknowledge_synced) begin
      assert (u_host.u_registers.command_write == u_host.request_write);
      assert (u_host.u_registers.command_address == u_host.request_address);
    end
  end

endmodule
