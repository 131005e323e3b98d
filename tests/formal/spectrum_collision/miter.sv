// Spectrum port of lane 0 against its copy that takes every host read during
// a power write as a collision. The pipeline clock is taken as always on,
// as it is while a gate's powers are written.
module miter (
  input logic        clk,
  input logic        reset_n,
  input logic        write_valid,
  input logic [4:0]  write_entry,
  input logic [4:0]  write_time,
  input logic [15:0] write_power,
  input logic        spectrum_read,
  input logic [8:0]  spectrum_address
);

  typedef struct packed {
    logic        spectrum_done;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] write_mask;
    logic        read_enable;
    logic [8:0]  read_address;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  ofdr_lane_spectrum original (
    .clk              (clk),
    .pipeline_clk     (clk),
    .reset_n          (reset_n),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_time       (write_time),
    .write_power      (write_power),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_done    (original_out.spectrum_done),
    .write_enable     (original_out.write_enable),
    .write_address    (original_out.write_address),
    .write_data       (original_out.write_data),
    .write_mask       (original_out.write_mask),
    .read_enable      (original_out.read_enable),
    .read_address     (original_out.read_address)
  );

  ofdr_lane_spectrum_mutant mutant (
    .clk              (clk),
    .pipeline_clk     (clk),
    .reset_n          (reset_n),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_time       (write_time),
    .write_power      (write_power),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_done    (mutant_out.spectrum_done),
    .write_enable     (mutant_out.write_enable),
    .write_address    (mutant_out.write_address),
    .write_data       (mutant_out.write_data),
    .write_mask       (mutant_out.write_mask),
    .read_enable      (mutant_out.read_enable),
    .read_address     (mutant_out.read_address)
  );

  // input rules
  logic reset_seen;

  formal_reset_minimum #(.MINIMUM(16)) u_reset_rule (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_seen (reset_seen)
  );

  // The host side asks for one word at a time and waits for spectrum_done.
  logic read_open;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_open <= 1'b0;
    end else if (spectrum_read) begin
      read_open <= 1'b1;
    end else if (original_out.spectrum_done) begin
      read_open <= 1'b0;
    end
  end

  always_comb begin
    if (!reset_n || read_open) begin
      assume (!spectrum_read);
    end
  end

  // same start state, in reset
  logic start;

  initial start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!reset_n);
      assume (original.write_enable == mutant.write_enable);
      assume (original.write_address == mutant.write_address);
      assume (original.write_data == mutant.write_data);
      assume (original.write_mask == mutant.write_mask);
      assume (original.read_request == mutant.read_request);
      assume (original.read_issued == mutant.read_issued);
      assume (original.spectrum_done == mutant.spectrum_done);
      assume (original.read_address == mutant.read_address);
    end
  end

`ifdef LONG_WAIT
  // The mutant's read waits for as long as port A writes (task long_wait)
  logic [4:0] read_wait;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_wait <= 5'd0;
    end else if (spectrum_read) begin
      read_wait <= 5'd1;
    end else if (mutant_out.spectrum_done) begin
      read_wait <= 5'd0;
    end else if (read_wait != 5'd0 && read_wait != 5'd31) begin
      read_wait <= read_wait + 5'd1;
    end
  end

  always_comb begin
    assert (read_wait <= 5'd10);
  end
`else
  // every output at every edge
  always_comb begin
    assert (original_out == mutant_out);
  end
`endif

endmodule
