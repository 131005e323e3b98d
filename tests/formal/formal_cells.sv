// Stand-ins for the kit's clock gate and tie cells and the spectrum memory wrapper

// Kept as a black box, so that clock_enable.py finds every gate after the
// design is flattened and turns it into a clock enable
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule

// The tie cells drive their constants. As black boxes their outputs would be
// free, and the two copies of a miter could then read different ID values.
module sg13g2_tiehi (
  output L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule

// The miters compare the memory's pins instead of its contents
module ofdr_sram_2p512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  assign read_data = '0;

endmodule
