// Block-wide constants shared by the RTL and the reference model
package ofdr_pkg;

  // commit to trailer, in clk edges
  localparam int LATENCY = 2160;

  // front end: sample edge to queue append, and queue leave to buffer
  localparam int FRONTEND_QUEUE = 9;
  localparam int FRONTEND_OUTPUT = 17;
  localparam int FRONTEND_LATENCY = FRONTEND_QUEUE + 1 + FRONTEND_OUTPUT;

  // commit to the lanes' sweep boundary: bin 0 taken by the lane input register at c + 1050, tables latched at the next edge
  localparam int BIN0_DELAY = 1051;

  // metal revision in ID[15:8], raised by each change made on the metal layers alone
  localparam logic [7:0] METAL_REVISION = 8'd1;

endpackage
