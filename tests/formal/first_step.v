// High in the first time step of a multiclock proof only
module formal_first_step (
  output wire first
);

  reg done = 1'b0;

  always @($global_clock) begin
    done <= 1'b1;
  end

  assign first = !done;

endmodule
