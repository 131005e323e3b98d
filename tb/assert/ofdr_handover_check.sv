// Checker: every lane result reaches the stream within the hand-over limit
module ofdr_handover_check (
  input logic        clk,
  input logic        reset_n,
  input logic [3:0]  result_valid,
  input logic [3:0]  result_ready,
  input logic        res_valid,
  input logic [63:0] res_data
);

  // edges from the first edge that samples a lane's word as valid to the
  // edge that samples it on the stream (the specification, Fixed latency)
  localparam int HANDOVER_LIMIT = 5;

  int edge_count = 0;
  int ready_edges [4][$];
  int largest = -1;

  // A lane's word is new at an edge where result_valid is sampled high and
  // the word before it, if any, was taken at the previous edge.
  logic [3:0] head_pending;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_pending <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        ready_edges[lane].delete();
      end
    end else begin
      edge_count <= edge_count + 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (result_valid[lane] && !head_pending[lane]) begin
          ready_edges[lane].push_back(edge_count);
        end
        head_pending[lane] <= result_valid[lane] && !result_ready[lane];
      end
      if (res_valid && res_data[63:62] == 2'b01) begin
        if (ready_edges[res_data[53:52]].size() == 0) begin
          $error("ASSERT result_handover: %m saw a lane %0d word on the stream that its lane never offered",
                 res_data[53:52]);
        end else begin
          if (edge_count - ready_edges[res_data[53:52]][0] > largest) begin
            largest = edge_count - ready_edges[res_data[53:52]][0];
          end
          if (edge_count - ready_edges[res_data[53:52]][0] > HANDOVER_LIMIT) begin
            $error("ASSERT result_handover: %m sent a lane %0d word %0d edges after it was ready, limit %0d",
                   res_data[53:52], edge_count - ready_edges[res_data[53:52]][0], HANDOVER_LIMIT);
          end
          void'(ready_edges[res_data[53:52]].pop_front());
        end
      end
    end
  end

  final begin
    if (largest >= 0) begin
      $display("NOTE %m: largest hand-over %0d edges", largest);
    end
  end

endmodule
