// OFDR interrogator DSP, hardened level ofdr
module ofdr #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        adc_valid,
  input  logic        adc_sweep,
  input  logic [13:0] adc_beat_i,
  input  logic [13:0] adc_beat_q,
  input  logic [13:0] adc_aux_i,
  input  logic [13:0] adc_aux_q,

  output logic        res_valid,
  output logic [63:0] res_data,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LANES_MAX = 4;

  // compute reset
  logic reset_n;

  ofdr_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  // Held low until the layout flow stitches the scan chains to these ports.
  assign scan_out = 16'd0;

  // front end to buffer
  logic        point_valid;
  logic        point_first;
  logic [15:0] point_re;
  logic [15:0] point_im;
  logic        sweep_mark;
  logic [1:0]  point_skips;

  ofdr_frontend u_frontend (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .adc_valid   (adc_valid),
    .adc_sweep   (adc_sweep),
    .adc_beat_i  (adc_beat_i),
    .adc_beat_q  (adc_beat_q),
    .adc_aux_i   (adc_aux_i),
    .adc_aux_q   (adc_aux_q),
    .point_valid (point_valid),
    .point_first (point_first),
    .point_re    (point_re),
    .point_im    (point_im),
    .sweep_mark  (sweep_mark),
    .point_skips (point_skips)
  );

  // buffer to transform and results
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

  ofdr_buffer u_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .point_valid  (point_valid),
    .point_first  (point_first),
    .point_re     (point_re),
    .point_im     (point_im),
    .sweep_mark   (sweep_mark),
    .point_skips  (point_skips),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_a_re    (pair_a_re),
    .pair_a_im    (pair_a_im),
    .pair_b_re    (pair_b_re),
    .pair_b_im    (pair_b_im),
    .pair_sweep   (pair_sweep),
    .commit_valid (commit_valid),
    .commit_sweep (commit_sweep),
    .commit_count (commit_count),
    .commit_rdrop (commit_rdrop),
    .commit_pdrop (commit_pdrop),
    .commit_pskip (commit_pskip),
    .last_sweep   (last_sweep),
    .status_rdrop (status_rdrop)
  );

  // transform
  logic        bin_valid;
  logic        bin_first;
  logic [9:0]  bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic [7:0]  bin_sweep;

  ofdr_fft u_fft (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_a_re  (pair_a_re),
    .pair_a_im  (pair_a_im),
    .pair_b_re  (pair_b_re),
    .pair_b_im  (pair_b_im),
    .pair_sweep (pair_sweep),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_index  (bin_index),
    .bin_re     (bin_re),
    .bin_im     (bin_im),
    .bin_sweep  (bin_sweep)
  );

  // broadcast, half way to the lanes
  logic        lane_bin_valid;
  logic        lane_bin_first;
  logic [9:0]  lane_bin_index;
  logic [15:0] lane_bin_re;
  logic [15:0] lane_bin_im;
  logic [7:0]  lane_bin_sweep;

  ofdr_broadcast u_broadcast (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (bin_valid),
    .in_first  (bin_first),
    .in_index  (bin_index),
    .in_re     (bin_re),
    .in_im     (bin_im),
    .in_sweep  (bin_sweep),
    .out_valid (lane_bin_valid),
    .out_first (lane_bin_first),
    .out_index (lane_bin_index),
    .out_re    (lane_bin_re),
    .out_im    (lane_bin_im),
    .out_sweep (lane_bin_sweep)
  );

  // host to lanes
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

  // lanes to results, with the places of absent lanes tied off
  logic [LANES_MAX-1:0]       result_valid;
  logic [LANES_MAX-1:0][63:0] result_word;
  logic [LANES_MAX-1:0]       result_ready;
  logic [LANES_MAX-1:0]       frozen_valid;
  logic [LANES_MAX-1:0]       frozen;
  logic [LANES_MAX-1:0][7:0]  frozen_sweep;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    ofdr_lane #(
      .LANE (lane)
    ) u_unit (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .bin_valid        (lane_bin_valid),
      .bin_first        (lane_bin_first),
      .bin_index        (lane_bin_index),
      .bin_re           (lane_bin_re),
      .bin_im           (lane_bin_im),
      .bin_sweep        (lane_bin_sweep),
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
      .power_shift      (power_shift),
      .boundary_frozen  (boundary_frozen[lane]),
      .spectrum_read    (spectrum_read[lane]),
      .spectrum_address (spectrum_address),
      .spectrum_data    (spectrum_data[lane]),
      .spectrum_done    (spectrum_done[lane]),
      .result_valid     (result_valid[lane]),
      .result_word      (result_word[lane]),
      .result_ready     (result_ready[lane]),
      .frozen_valid     (frozen_valid[lane]),
      .frozen           (frozen[lane]),
      .frozen_sweep     (frozen_sweep[lane])
    );
  end

  for (genvar lane = LANES; lane < LANES_MAX; lane++) begin : g_absent
    assign result_valid[lane] = 1'b0;
    assign result_word[lane] = 64'd0;
    assign frozen_valid[lane] = 1'b0;
    assign frozen[lane] = 1'b0;
    assign frozen_sweep[lane] = 8'd0;
  end

  // result stream
  ofdr_results u_results (
    .clk          (clk),
    .reset_n      (reset_n),
    .commit_valid (commit_valid),
    .commit_sweep (commit_sweep),
    .commit_count (commit_count),
    .commit_rdrop (commit_rdrop),
    .commit_pdrop (commit_pdrop),
    .commit_pskip (commit_pskip),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_ready (result_ready),
    .frozen_valid (frozen_valid),
    .frozen       (frozen),
    .frozen_sweep (frozen_sweep),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // host bridge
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
    .ahb_hready       (ahb_hready),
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

endmodule
