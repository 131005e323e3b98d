// Gate-and-inverse lane. At each sweep boundary the lane takes its committed
// gate table, freeze bit, power shift and sweep number, then windows and
// inverse-transforms the 32 bins of every valid gate, writes the powers to
// its spectrum memory and fits the peak. Each gate in flight holds one of
// four metadata slots, and the slot number travels with the data. The data
// path runs on a gated clock that stays on from the boundary until the
// sweep's last result has left.
module ofdr_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic [9:0]         bin_index,
  input  logic signed [15:0] bin_re,
  input  logic signed [15:0] bin_im,
  input  logic [7:0]         bin_sweep,

  output logic               result_valid,
  output logic [63:0]        result_word,
  input  logic               result_ready,
  output logic               frozen_valid,
  output logic               frozen,
  output logic [7:0]         frozen_sweep,

  input  logic               table_write,
  input  logic [4:0]         table_entry,
  input  logic               table_enable,
  input  logic [9:0]         table_start,
  output logic [10:0]        table_read_data,
  input  logic               commit_request,
  output logic               commit_busy,
  output logic               commit_pending,
  output logic [31:0]        reject_mask,
  input  logic               freeze,
  input  logic [4:0]         power_shift,
  output logic               boundary_frozen,
  input  logic               spectrum_read,
  input  logic [8:0]         spectrum_address,
  output logic [31:0]        spectrum_data,
  output logic               spectrum_done
);

  // Last stage of the bin broadcast
  logic               input_valid;
  logic               input_first;
  logic [9:0]         input_index;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic [7:0]         input_sweep;
  logic               boundary;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= bin_valid;
      input_first <= bin_first;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= bin_index;
    input_re <= bin_re;
    input_im <= bin_im;
    input_sweep <= bin_sweep;
  end

  assign boundary = input_valid && input_first;

  // Sweep registers
  logic [4:0] sweep_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frozen_valid <= 1'b0;
      frozen <= 1'b0;
      frozen_sweep <= '0;
      sweep_shift <= '0;
    end else begin
      frozen_valid <= boundary;
      if (boundary) begin
        frozen <= freeze;
        frozen_sweep <= input_sweep;
        sweep_shift <= power_shift;
      end
    end
  end

  assign boundary_frozen = frozen;

  // Pipeline enable and clock gate
  logic       pipeline_enable;
  logic       pipeline_clk;
  logic       sequencer_busy;
  logic [2:0] gates_in_flight;
  logic [1:0] queue_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pipeline_enable <= 1'b0;
    end else begin
      pipeline_enable <= bin_valid || input_valid || sequencer_busy
                      || gates_in_flight != 3'd0 || queue_count != 2'd0;
    end
  end

  ofdr_clock_gate u_pipeline_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Gate table
  logic [31:0] table_valid;
  logic [31:0] sweep_valid;
  logic [9:0]  committed_start [32];

  ofdr_lane_table u_table (
    .clk             (clk),
    .reset_n         (reset_n),
    .table_write     (table_write),
    .table_entry     (table_entry),
    .table_enable    (table_enable),
    .table_start     (table_start),
    .table_read_data (table_read_data),
    .commit_request  (commit_request),
    .commit_busy     (commit_busy),
    .commit_pending  (commit_pending),
    .reject_mask     (reject_mask),
    .boundary        (boundary),
    .sweep_valid     (table_valid),
    .committed_start (committed_start)
  );

  // A frozen sweep starts no gates
  assign sweep_valid = freeze ? 32'd0 : table_valid;

  // Sequencer
  logic               hit;
  logic [4:0]         hit_entry;
  logic [9:0]         hit_start;
  logic [1:0]         hit_slot;
  logic               gate_valid;
  logic               gate_first;
  logic [1:0]         gate_slot;
  logic signed [15:0] gate_re;
  logic signed [15:0] gate_im;
  logic [14:0]        gate_coefficient;

  ofdr_lane_sequencer u_sequencer (
    .clk              (pipeline_clk),
    .reset_n          (reset_n),
    .boundary         (boundary),
    .sweep_valid      (sweep_valid),
    .committed_start  (committed_start),
    .bin_valid        (input_valid),
    .bin_index        (input_index),
    .bin_re           (input_re),
    .bin_im           (input_im),
    .busy             (sequencer_busy),
    .hit              (hit),
    .hit_entry        (hit_entry),
    .hit_start        (hit_start),
    .hit_slot         (hit_slot),
    .gate_valid       (gate_valid),
    .gate_first       (gate_first),
    .gate_slot        (gate_slot),
    .gate_re          (gate_re),
    .gate_im          (gate_im),
    .gate_coefficient (gate_coefficient)
  );

  // Gate metadata slots
  logic [4:0] slot_entry [4];
  logic [9:0] slot_start [4];
  logic [7:0] slot_sweep [4];
  logic [4:0] slot_shift [4];

  always_ff @(posedge pipeline_clk) begin
    if (hit) begin
      slot_entry[hit_slot] <= hit_entry;
      slot_start[hit_slot] <= hit_start;
      slot_sweep[hit_slot] <= frozen_sweep;
      slot_shift[hit_slot] <= sweep_shift;
    end
  end

  // Window
  logic               window_valid;
  logic               window_first;
  logic [1:0]         window_slot;
  logic signed [15:0] window_re;
  logic signed [15:0] window_im;

  ofdr_lane_window u_window (
    .clk            (pipeline_clk),
    .reset_n        (reset_n),
    .in_valid       (gate_valid),
    .in_first       (gate_first),
    .in_slot        (gate_slot),
    .in_re          (gate_re),
    .in_im          (gate_im),
    .in_coefficient (gate_coefficient),
    .out_valid      (window_valid),
    .out_first      (window_first),
    .out_slot       (window_slot),
    .out_re         (window_re),
    .out_im         (window_im)
  );

  // Inverse transform
  logic               inverse_valid;
  logic               inverse_first;
  logic [1:0]         inverse_slot;
  logic signed [15:0] inverse_re;
  logic signed [15:0] inverse_im;

  ofdr_lane_inverse u_inverse (
    .clk       (pipeline_clk),
    .reset_n   (reset_n),
    .in_valid  (window_valid),
    .in_first  (window_first),
    .in_slot   (window_slot),
    .in_re     (window_re),
    .in_im     (window_im),
    .out_valid (inverse_valid),
    .out_first (inverse_first),
    .out_slot  (inverse_slot),
    .out_re    (inverse_re),
    .out_im    (inverse_im)
  );

  // Power
  logic        power_valid;
  logic        power_first;
  logic [1:0]  power_slot;
  logic [15:0] power_value;
  logic [4:0]  power_time;

  ofdr_lane_power u_power (
    .clk       (pipeline_clk),
    .reset_n   (reset_n),
    .in_valid  (inverse_valid),
    .in_first  (inverse_first),
    .in_slot   (inverse_slot),
    .in_re     (inverse_re),
    .in_im     (inverse_im),
    .in_shift  (slot_shift[inverse_slot]),
    .out_valid (power_valid),
    .out_first (power_first),
    .out_slot  (power_slot),
    .out_power (power_value)
  );

  // Buffer and peak
  logic               capture_valid;
  logic [18:0]        capture_sum;
  logic signed [19:0] capture_weighted;
  logic [4:0]         capture_index;
  logic [15:0]        capture_peak;
  logic [1:0]         capture_slot;

  ofdr_lane_peak u_peak (
    .clk              (pipeline_clk),
    .reset_n          (reset_n),
    .power_valid      (power_valid),
    .power_first      (power_first),
    .power_slot       (power_slot),
    .power_value      (power_value),
    .power_time       (power_time),
    .capture_valid    (capture_valid),
    .capture_sum      (capture_sum),
    .capture_weighted (capture_weighted),
    .capture_index    (capture_index),
    .capture_peak     (capture_peak),
    .capture_slot     (capture_slot)
  );

  // Spectrum memory
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic        read_enable;
  logic [8:0]  read_address;

  ofdr_lane_spectrum u_spectrum_port (
    .clk              (clk),
    .pipeline_clk     (pipeline_clk),
    .reset_n          (reset_n),
    .write_valid      (power_valid),
    .write_entry      (slot_entry[power_slot]),
    .write_time       (power_time),
    .write_power      (power_value),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_done    (spectrum_done),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .read_enable      (read_enable),
    .read_address     (read_address)
  );

  ofdr_sram_2p512x32 u_spectrum (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (spectrum_data)
  );

  // Centroid
  logic        centroid_valid;
  logic [14:0] centroid_position;
  logic        centroid_zero;
  logic [4:0]  centroid_index;
  logic [15:0] centroid_peak;
  logic [1:0]  centroid_slot;

  ofdr_lane_centroid u_centroid (
    .clk              (pipeline_clk),
    .reset_n          (reset_n),
    .capture_valid    (capture_valid),
    .capture_sum      (capture_sum),
    .capture_weighted (capture_weighted),
    .capture_index    (capture_index),
    .capture_peak     (capture_peak),
    .capture_slot     (capture_slot),
    .result_valid     (centroid_valid),
    .result_position  (centroid_position),
    .result_zero      (centroid_zero),
    .result_index     (centroid_index),
    .result_peak      (centroid_peak),
    .result_slot      (centroid_slot)
  );

  // Result word
  logic [63:0] gate_result;

  assign gate_result = {2'b01,
                        slot_sweep[centroid_slot],
                        2'(LANE),
                        slot_entry[centroid_slot],
                        centroid_position,
                        centroid_peak,
                        centroid_zero,
                        centroid_index,
                        slot_start[centroid_slot]};

  // Two-word result queue
  logic [63:0] queue [2];
  logic        queue_read;
  logic        queue_write;
  logic        result_taken;

  assign result_taken = result_valid && result_ready;

  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= '0;
      gates_in_flight <= '0;
    end else begin
      if (centroid_valid) begin
        queue_write <= !queue_write;
      end
      if (result_taken) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(centroid_valid) - 2'(result_taken);
      gates_in_flight <= gates_in_flight + 3'(hit) - 3'(centroid_valid);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (centroid_valid) begin
      queue[queue_write] <= gate_result;
    end
  end

  assign result_valid = queue_count != 2'd0;
  assign result_word = queue[queue_read];

  // Four slots cover a gate's time in flight, and the arbiter takes one
  // word of every lane within a few edges
  slots_available: assert property (@(posedge pipeline_clk) disable iff (!reset_n)
    !(hit && gates_in_flight == 3'd4 && !centroid_valid));
  queue_available: assert property (@(posedge pipeline_clk) disable iff (!reset_n)
    !(centroid_valid && queue_count == 2'd2 && !result_ready));

endmodule
