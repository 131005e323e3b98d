// Eight-entry point queue in front of the divider and interpolator.
// At every edge the oldest waiting event leaves, then the events of the sample
// in stage 8 are appended in order. The first event always fits, because at
// most seven remain once one has left, and the second is skipped when that
// would make nine.
module ofdr_frontend_queue (
  input  logic             clk,
  input  logic             storage_clk,
  input  logic             reset_n,

  input  logic [1:0]       event_count,
  input  logic             event_first,
  input  logic [14:0]      numerator_first,
  input  logic [14:0]      numerator_second,
  input  logic [15:0]      magnitude,
  input  logic [3:0][13:0] stencil_i,
  input  logic [3:0][13:0] stencil_q,

  output logic             leave,
  output logic             head_first,
  output logic [14:0]      head_numerator,
  output logic [15:0]      head_magnitude,
  output logic [3:0][13:0] head_stencil_i,
  output logic [3:0][13:0] head_stencil_q,

  output logic [1:0]       skipped,
  output logic             occupied
);

  logic [3:0] count;
  logic [2:0] head;
  logic [2:0] tail;

  // leave, then append
  logic [3:0] remaining;
  logic       accept_first;
  logic       accept_second;
  logic [1:0] accepted;
  logic [3:0] count_next;

  assign leave = count != 4'd0;
  assign remaining = count - 4'(leave);
  assign accept_first = event_count != 2'd0 && remaining <= 4'd7;
  assign accept_second = event_count == 2'd2 && remaining + 4'(accept_first) <= 4'd7;
  assign accepted = 2'(accept_first) + 2'(accept_second);
  assign skipped = event_count - accepted;
  assign count_next = remaining + 4'(accepted);
  assign occupied = count_next != 4'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 4'd0;
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      count <= count_next;
      head <= head + 3'(leave);
      tail <= tail + 3'(accepted);
    end
  end

  // storage
  logic             entry_first     [8];
  logic [14:0]      entry_numerator [8];
  logic [15:0]      entry_magnitude [8];
  logic [3:0][13:0] entry_stencil_i [8];
  logic [3:0][13:0] entry_stencil_q [8];

  logic [2:0] tail_second;

  assign tail_second = tail + 3'd1;

  always_ff @(posedge storage_clk) begin
    for (int e = 0; e < 8; e++) begin
      if ((accept_first && tail == 3'(e)) || (accept_second && tail_second == 3'(e))) begin
        entry_first[e] <= event_first;
        entry_numerator[e] <= (accept_second && tail_second == 3'(e)) ? numerator_second : numerator_first;
        entry_magnitude[e] <= magnitude;
        entry_stencil_i[e] <= stencil_i;
        entry_stencil_q[e] <= stencil_q;
      end
    end
  end

  assign head_first = entry_first[head];
  assign head_numerator = entry_numerator[head];
  assign head_magnitude = entry_magnitude[head];
  assign head_stencil_i = entry_stencil_i[head];
  assign head_stencil_q = entry_stencil_q[head];

  queue_bounded : assert property (@(posedge clk) disable iff (!reset_n) count <= 4'd8);

endmodule
