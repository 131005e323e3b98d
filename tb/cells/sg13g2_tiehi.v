// Simulation view of the kit's tie-high cell
module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule
