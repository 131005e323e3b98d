// Host bridge: AHB-Lite on hclk to the control registers and lanes on clk.
// The two halves talk only through the request and acknowledge levels, the
// held words that those levels qualify, and each side's reset indication.
// Every one of these crosses through a synchronizer named here.
module ofdr_host #(
  parameter int LANES = 3
) (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  output logic [LANES-1:0]       table_write,
  output logic [4:0]             table_entry,
  output logic                   table_enable,
  output logic [9:0]             table_start,
  input  logic [LANES-1:0][10:0] table_read_data,
  output logic [LANES-1:0]       commit_request,
  input  logic [LANES-1:0]       commit_busy,
  input  logic [LANES-1:0]       commit_pending,
  input  logic [LANES-1:0][31:0] reject_mask,
  output logic [LANES-1:0]       freeze,
  output logic [4:0]             power_shift,
  input  logic [LANES-1:0]       boundary_frozen,
  output logic [LANES-1:0]       spectrum_read,
  output logic [8:0]             spectrum_address,
  input  logic [LANES-1:0][31:0] spectrum_data,
  input  logic [LANES-1:0]       spectrum_done,
  input  logic [7:0]             last_sweep,
  input  logic [3:0]             status_rdrop
);

  // Crossing signals
  logic        request_level;
  logic        request_synced;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic        acknowledge_synced;
  logic [31:0] response_data;
  logic        response_error;
  logic        bus_reset_flag;
  logic        bus_reset_synced;
  logic        compute_reset_flag;
  logic        compute_reset_synced;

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
    .ahb_hready           (ahb_hready),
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

  ofdr_host_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                (clk),
    .reset_n            (reset_n),
    .request_synced     (request_synced),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_level  (acknowledge_level),
    .response_data      (response_data),
    .response_error     (response_error),
    .compute_reset_flag (compute_reset_flag),
    .bus_reset_synced   (bus_reset_synced),
    .table_write        (table_write),
    .table_entry        (table_entry),
    .table_enable       (table_enable),
    .table_start        (table_start),
    .table_read_data    (table_read_data),
    .commit_request     (commit_request),
    .commit_busy        (commit_busy),
    .commit_pending     (commit_pending),
    .reject_mask        (reject_mask),
    .freeze             (freeze),
    .power_shift        (power_shift),
    .boundary_frozen    (boundary_frozen),
    .spectrum_read      (spectrum_read),
    .spectrum_address   (spectrum_address),
    .spectrum_data      (spectrum_data),
    .spectrum_done      (spectrum_done),
    .last_sweep         (last_sweep),
    .status_rdrop       (status_rdrop)
  );

  // Into clk
  ofdr_sync u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  ofdr_sync u_bus_reset_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (bus_reset_flag),
    .data_out (bus_reset_synced)
  );

  // Into hclk
  ofdr_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_synced)
  );

  // Not cleared by hresetn: the bus side must still see a compute reset
  // that outlasts its own, or it takes a request that the compute side
  // serves after the bus side has ended it with ERROR, and the next
  // transfer completes with that stale acknowledge.
  ofdr_sync u_clk_reset_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (compute_reset_flag),
    .data_out (compute_reset_synced)
  );

endmodule
