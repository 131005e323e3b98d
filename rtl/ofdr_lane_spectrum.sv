// Spectrum memory ports: power writes on port A, host reads on port B
module ofdr_lane_spectrum (
  input  logic        clk,
  input  logic        pipeline_clk,
  input  logic        reset_n,

  input  logic        write_valid,
  input  logic [4:0]  write_entry,
  input  logic [4:0]  write_time,
  input  logic [15:0] write_power,

  input  logic        spectrum_read,
  input  logic [8:0]  spectrum_address,
  output logic        spectrum_done,

  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,
  output logic        read_enable,
  output logic [8:0]  read_address
);

  // Port A write register

  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    write_address <= {write_entry, write_time[4:1]};
    write_data <= {write_power, write_power};
    write_mask <= write_time[0] ? 32'hffff_0000 : 32'h0000_ffff;
  end

  // Host read, held while port A writes the same word, because the macro
  // leaves a read of a word being written undefined
  logic read_request;
  logic collision;
  logic read_issued;

  assign collision = read_request && write_enable && write_address == read_address;
  assign read_enable = read_request && !collision;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      read_issued <= 1'b0;
      spectrum_done <= 1'b0;
    end else begin
      read_request <= spectrum_read || collision;
      read_issued <= read_enable;
      spectrum_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_read) begin
      read_address <= spectrum_address;
    end
  end

endmodule
