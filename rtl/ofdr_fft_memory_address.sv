// Write and read pointers of a two-port memory used as a circular delay
module ofdr_fft_memory_address #(
  parameter int ADDRESS_BITS = 9,
  parameter int USED_BITS = 9
) (
  input  logic                    clk,
  input  logic                    reset_n,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [ADDRESS_BITS-1:0] read_address
);

  logic [USED_BITS-1:0] write_pointer;
  logic [USED_BITS-1:0] read_pointer;

  // The stage delay is 2^USED_BITS edges: the butterfly register, the
  // memory and the capture register. The memory's own write-to-read
  // distance is then 2^USED_BITS - 3 edges, so the read pointer leads the
  // write pointer by 3 and never meets it. It is loaded from the write
  // pointer at every edge rather than counted, so it can never slip. It
  // also resets 3 ahead, because a read of the word being written is
  // undefined in the macro, even on the first edge after reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= USED_BITS'(3);
    end else begin
      write_pointer <= write_pointer + USED_BITS'(1);
      read_pointer <= write_pointer + USED_BITS'(4);
    end
  end

  assign write_address = ADDRESS_BITS'(write_pointer);
  assign read_address = ADDRESS_BITS'(read_pointer);

endmodule
