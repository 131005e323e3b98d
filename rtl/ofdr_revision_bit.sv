// One bit of the metal revision: a tie-high and a tie-low cell, of which
// VALUE selects one. Both cells are kept in the layout side by side, so a
// change on Metal1 and Metal2 alone can move the bit's net to the other.
module ofdr_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
