// Checker: a valid and ready hand-over moves a word exactly at the edges where both are high
module ofdr_handshake_check #(
  parameter int WIDTH = 64,
  parameter int POINTER_WIDTH = 1
) (
  input logic                     clk,
  input logic                     reset_n,
  input logic                     valid,
  input logic                     ready,
  input logic [WIDTH-1:0]         data,
  input logic [POINTER_WIDTH-1:0] read_pointer
);

  // read_pointer is the sender's own state that moves once for every word
  // that leaves it (a queue's read pointer), so a sender that drops or keeps
  // a word shows here even when its wires look legal. Every value is sampled
  // as it was before the edge and compared at the next edge of clk, which
  // also catches a sender whose clock was gated off at a taking edge.
  logic                     last_valid;
  logic                     last_ready;
  logic [WIDTH-1:0]         last_data;
  logic [POINTER_WIDTH-1:0] last_pointer;
  bit                       armed = 1'b0;
  int                       failures = 0;
  int                       words = 0;
  int                       waits = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= 20) begin
      $error("ASSERT %s", message);
    end
  endtask

  // A reset between two edges clears the sender, so no pair of samples
  // spans one.
  always @(negedge reset_n) begin
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      armed = 1'b0;
    end else begin
      if ($isunknown({valid, ready, read_pointer})) begin
        report($sformatf("handshake_unknown: %m has valid %b, ready %b, pointer %b", valid, ready, read_pointer));
      end else if (armed) begin
        if (read_pointer != last_pointer && !(last_valid && last_ready)) begin
          report($sformatf("handshake_leave: %m let a word go at an edge with valid %b and ready %b",
                           last_valid, last_ready));
        end
        if (read_pointer == last_pointer && last_valid && last_ready) begin
          report($sformatf("handshake_leave: %m kept a word %h that was taken", last_data));
        end
        if (last_valid && !last_ready && (!valid || data !== last_data)) begin
          report($sformatf("handshake_hold: %m changed a waiting word %h to valid %b, %h while ready was low",
                           last_data, valid, data));
        end
      end
      if (valid && ready) begin
        words++;
      end
      if (valid && !ready) begin
        waits++;
      end
      last_valid = valid;
      last_ready = ready;
      last_data = data;
      last_pointer = read_pointer;
      armed = !$isunknown({valid, ready, read_pointer});
    end
  end

  final begin
    $display("NOTE %m: %0d words handed over, %0d edges with a word waiting", words, waits);
  end

endmodule
