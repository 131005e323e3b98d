// Host bridge against its copy whose read data load ignores response_error.
// Both clocks are free inputs, so their edges interleave in every order.
module miter (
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

  outputs_t original_out;
  outputs_t mutant_out;

  ofdr_host #(.LANES(LANES)) original (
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
    .ahb_hrdata       (original_out.hrdata),
    .ahb_hreadyout    (original_out.hreadyout),
    .ahb_hresp        (original_out.hresp),
    .table_write      (original_out.table_write),
    .table_entry      (original_out.table_entry),
    .table_enable     (original_out.table_enable),
    .table_start      (original_out.table_start),
    .table_read_data  (table_read_data),
    .commit_request   (original_out.commit_request),
    .commit_busy      (commit_busy),
    .commit_pending   (commit_pending),
    .reject_mask      (reject_mask),
    .freeze           (original_out.freeze),
    .power_shift      (original_out.power_shift),
    .boundary_frozen  (boundary_frozen),
    .spectrum_read    (original_out.spectrum_read),
    .spectrum_address (original_out.spectrum_address),
    .spectrum_data    (spectrum_data),
    .spectrum_done    (spectrum_done),
    .last_sweep       (last_sweep),
    .status_rdrop     (status_rdrop)
  );

  ofdr_host_mutant #(.LANES(LANES)) mutant (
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
    .ahb_hrdata       (mutant_out.hrdata),
    .ahb_hreadyout    (mutant_out.hreadyout),
    .ahb_hresp        (mutant_out.hresp),
    .table_write      (mutant_out.table_write),
    .table_entry      (mutant_out.table_entry),
    .table_enable     (mutant_out.table_enable),
    .table_start      (mutant_out.table_start),
    .table_read_data  (table_read_data),
    .commit_request   (mutant_out.commit_request),
    .commit_busy      (commit_busy),
    .commit_pending   (commit_pending),
    .reject_mask      (reject_mask),
    .freeze           (mutant_out.freeze),
    .power_shift      (mutant_out.power_shift),
    .boundary_frozen  (boundary_frozen),
    .spectrum_read    (mutant_out.spectrum_read),
    .spectrum_address (mutant_out.spectrum_address),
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

  // same start state
  always_comb begin
    if (first) begin
      assume (original.request_address == mutant.request_address);
      assume (original.request_write == mutant.request_write);
      assume (original.request_data == mutant.request_data);
      assume (original.response_data == mutant.response_data);
      assume (original.response_error == mutant.response_error);
      assume (original.u_bus.state == mutant.u_bus.state);
      assume (original.u_bus.request_level == mutant.u_bus.request_level);
      assume (original.u_bus.ahb_hrdata == mutant.u_bus.ahb_hrdata);
      assume (original.u_bus.ahb_hreadyout == mutant.u_bus.ahb_hreadyout);
      assume (original.u_bus.ahb_hresp == mutant.u_bus.ahb_hresp);
      assume (original.u_bus.bus_reset_flag == mutant.u_bus.bus_reset_flag);
      assume (original.u_registers.state == mutant.u_registers.state);
      assume (original.u_registers.command_address == mutant.u_registers.command_address);
      assume (original.u_registers.command_write == mutant.u_registers.command_write);
      assume (original.u_registers.command_data == mutant.u_registers.command_data);
      assume (original.u_registers.wait_count == mutant.u_registers.wait_count);
      assume (original.u_registers.compute_reset_flag == mutant.u_registers.compute_reset_flag);
      assume (original.u_registers.acknowledge_level == mutant.u_registers.acknowledge_level);
      assume (original.u_registers.table_write == mutant.u_registers.table_write);
      assume (original.u_registers.table_entry == mutant.u_registers.table_entry);
      assume (original.u_registers.table_enable == mutant.u_registers.table_enable);
      assume (original.u_registers.table_start == mutant.u_registers.table_start);
      assume (original.u_registers.commit_request == mutant.u_registers.commit_request);
      assume (original.u_registers.freeze == mutant.u_registers.freeze);
      assume (original.u_registers.power_shift == mutant.u_registers.power_shift);
      assume (original.u_registers.spectrum_read == mutant.u_registers.spectrum_read);
      assume (original.u_registers.spectrum_address == mutant.u_registers.spectrum_address);
      assume (original.u_request_sync.first_stage == mutant.u_request_sync.first_stage);
      assume (original.u_request_sync.data_out == mutant.u_request_sync.data_out);
      assume (original.u_bus_reset_sync.first_stage == mutant.u_bus_reset_sync.first_stage);
      assume (original.u_bus_reset_sync.data_out == mutant.u_bus_reset_sync.data_out);
      assume (original.u_acknowledge_sync.first_stage == mutant.u_acknowledge_sync.first_stage);
      assume (original.u_acknowledge_sync.data_out == mutant.u_acknowledge_sync.data_out);
      assume (original.u_clk_reset_sync.first_stage == mutant.u_clk_reset_sync.first_stage);
      assume (original.u_clk_reset_sync.data_out == mutant.u_clk_reset_sync.data_out);
    end
  end

  // Task lemma proves on one copy that an acknowledged read never has
  // response_error set, so the proof may assume it of the original. With it
  // both copies hold the same state at every step, which the induction
  // asserts register by register.
`ifdef LEMMA_ASSUMED
  always_comb begin
    assume (!(original.u_bus.state == 3'd3 && original.acknowledge_synced
              && !original.request_write && original.response_error));
  end

  always_comb begin
    assert (original.request_address == mutant.request_address);
    assert (original.request_write == mutant.request_write);
    assert (original.request_data == mutant.request_data);
    assert (original.response_data == mutant.response_data);
    assert (original.response_error == mutant.response_error);
    assert (original.u_bus.state == mutant.u_bus.state);
    assert (original.u_bus.request_level == mutant.u_bus.request_level);
    assert (original.u_bus.ahb_hrdata == mutant.u_bus.ahb_hrdata);
    assert (original.u_bus.ahb_hreadyout == mutant.u_bus.ahb_hreadyout);
    assert (original.u_bus.ahb_hresp == mutant.u_bus.ahb_hresp);
    assert (original.u_bus.bus_reset_flag == mutant.u_bus.bus_reset_flag);
    assert (original.u_registers.state == mutant.u_registers.state);
    assert (original.u_registers.command_address == mutant.u_registers.command_address);
    assert (original.u_registers.command_write == mutant.u_registers.command_write);
    assert (original.u_registers.command_data == mutant.u_registers.command_data);
    assert (original.u_registers.wait_count == mutant.u_registers.wait_count);
    assert (original.u_registers.compute_reset_flag == mutant.u_registers.compute_reset_flag);
    assert (original.u_registers.acknowledge_level == mutant.u_registers.acknowledge_level);
    assert (original.u_registers.table_write == mutant.u_registers.table_write);
    assert (original.u_registers.table_entry == mutant.u_registers.table_entry);
    assert (original.u_registers.table_enable == mutant.u_registers.table_enable);
    assert (original.u_registers.table_start == mutant.u_registers.table_start);
    assert (original.u_registers.commit_request == mutant.u_registers.commit_request);
    assert (original.u_registers.freeze == mutant.u_registers.freeze);
    assert (original.u_registers.power_shift == mutant.u_registers.power_shift);
    assert (original.u_registers.spectrum_read == mutant.u_registers.spectrum_read);
    assert (original.u_registers.spectrum_address == mutant.u_registers.spectrum_address);
    assert (original.u_request_sync.first_stage == mutant.u_request_sync.first_stage);
    assert (original.u_request_sync.data_out == mutant.u_request_sync.data_out);
    assert (original.u_bus_reset_sync.first_stage == mutant.u_bus_reset_sync.first_stage);
    assert (original.u_bus_reset_sync.data_out == mutant.u_bus_reset_sync.data_out);
    assert (original.u_acknowledge_sync.first_stage == mutant.u_acknowledge_sync.first_stage);
    assert (original.u_acknowledge_sync.data_out == mutant.u_acknowledge_sync.data_out);
    assert (original.u_clk_reset_sync.first_stage == mutant.u_clk_reset_sync.first_stage);
    assert (original.u_clk_reset_sync.data_out == mutant.u_clk_reset_sync.data_out);
  end
`endif

  // every output at every time step
  always_comb begin
    assert (original_out == mutant_out);
  end

endmodule
