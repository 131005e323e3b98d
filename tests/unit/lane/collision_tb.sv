// Directed run of both two-port wrappers: legal accesses, then one read of the word being written
`timescale 1ns / 1ps

module collision_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] long_data;
  logic [31:0] short_data;

  ofdr_sram_2p512x32 u_long (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({23'd0, write_address}),
    .write_mask    (32'hffff_ffff),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (long_data)
  );

  ofdr_sram_2p256x32 u_short (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address[7:0]),
    .write_data    ({23'd0, write_address}),
    .write_mask    (32'hffff_ffff),
    .read_enable   (read_enable),
    .read_address  (read_address[7:0]),
    .read_data     (short_data)
  );

  task automatic access(input logic write, input int write_word, input logic read, input int read_word);
    @(negedge clk);
    write_enable = write;
    write_address = 9'(write_word);
    read_enable = read;
    read_address = 9'(read_word);
  endtask

  initial begin
    // neighbouring words, a read one edge after the write, a disabled port
    access(1'b1, 5, 1'b1, 6);
    access(1'b1, 6, 1'b1, 5);
    access(1'b0, 7, 1'b1, 7);
    access(1'b1, 7, 1'b0, 7);
    access(1'b0, 0, 1'b1, 7);
    access(1'b0, 0, 1'b0, 0);
    @(negedge clk);
    @(negedge clk);
    if (long_data != 32'd7 || short_data != 32'd7) begin
      $fatal(1, "collision_tb: read back %0d and %0d, expected 7", long_data, short_data);
    end
    $display("collision_tb: legal accesses done");

    // bad input: word 9 read and written at one edge, or with +unknown an
    // unknown read address beside a write, which only a four-state
    // simulator can show
    if ($test$plusargs("unknown")) begin
      access(1'b1, 9, 1'b1, 9);
      read_address = 'x;
    end else begin
      access(1'b1, 9, 1'b1, 9);
    end
    access(1'b0, 0, 1'b0, 0);
    repeat (2) @(negedge clk);
    $display("collision_tb: bad input sent");
    $finish;
  end

endmodule
