// Checker: no edge of a two-port memory reads the word that it writes
module ofdr_sram_collision_check #(
  parameter int ADDRESS_WIDTH = 9
) (
  input logic                     clk,
  input logic                     write_enable,
  input logic [ADDRESS_WIDTH-1:0] write_address,
  input logic                     read_enable,
  input logic [ADDRESS_WIDTH-1:0] read_address
);

  // The wrapper clocks both ports from clk, so one rising edge of clk is one
  // edge of the macro. A_MEN and A_WEN carry write_enable, B_MEN and B_REN
  // carry read_enable, and the bit mask does not matter, because the macro
  // leaves the read undefined whatever part of the word is written.
  logic collision;

  assign collision = write_enable && read_enable && write_address == read_address;

  // The ports are unknown until the first reset, so an unknown collision
  // fails only once the term has been known at an earlier edge.
  bit known = 1'b0;
  int collisions = 0;

  always @(posedge clk) begin
    if (collision === 1'b1) begin
      collisions++;
      if (collisions <= 20) begin
        $error("ASSERT sram_collision: %m reads and writes word %0d at the same edge, %0t", write_address, $realtime);
      end
    end else if (collision !== 1'b0 && known) begin
      $error("ASSERT sram_collision: %m has an unknown enable or address (write %b %h, read %b %h)",
             write_enable, write_address, read_enable, read_address);
    end
    if (collision === 1'b0) begin
      known = 1'b1;
    end
  end

endmodule
