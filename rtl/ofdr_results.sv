// Result stream, serving the lanes in turn and sending each trailer at a fixed edge.
// Every lane hands its words over a valid and ready handshake into a slot of
// its own, and the slots are served round robin into the output register.
// Each accepted commit waits in a small queue with its trailer fields until
// exactly LATENCY edges after the commit, when its trailer takes the output
// register ahead of any slot.
module ofdr_results
  import ofdr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             commit_valid,
  input  logic [7:0]       commit_sweep,
  input  logic [10:0]      commit_count,
  input  logic [3:0]       commit_rdrop,
  input  logic [11:0]      commit_pdrop,
  input  logic [11:0]      commit_pskip,

  input  logic [3:0]       result_valid,
  input  logic [3:0][63:0] result_word,
  output logic [3:0]       result_ready,

  input  logic [3:0]       frozen_valid,
  input  logic [3:0]       frozen,
  input  logic [3:0][7:0]  frozen_sweep,

  output logic             res_valid,
  output logic [63:0]      res_data
);

  localparam int LANES_MAX = 4;
  localparam int PENDING = 3;

  // The buffer registers commit_valid, so it arrives one edge after the
  // commit. The due time is met one edge before the trailer is loaded.
  localparam logic [11:0] DUE_OFFSET = 12'(LATENCY - 3);

  // edge counter for due times
  logic [11:0] now;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      now <= 12'd0;
    end else begin
      now <= now + 12'd1;
    end
  end

  // frozen reports, registered at the unit's edge
  logic [3:0]      frozen_valid_q;
  logic [3:0]      frozen_q;
  logic [3:0][7:0] frozen_sweep_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frozen_valid_q <= 4'd0;
    end else begin
      frozen_valid_q <= frozen_valid;
    end
  end

  always_ff @(posedge clk) begin
    frozen_q <= frozen;
    frozen_sweep_q <= frozen_sweep;
  end

  // pending commits, oldest in entry 0
  typedef struct packed {
    logic [11:0] due;
    logic [7:0]  sweep;
    logic [10:0] count;
    logic [3:0]  rdrop;
    logic [11:0] pdrop;
    logic [11:0] pskip;
    logic [3:0]  frozen;
  } pending_t;

  pending_t   entry   [PENDING];
  pending_t   updated [PENDING];
  pending_t   arriving;
  logic [1:0] pending_count;
  logic [1:0] push_index;
  logic       trailer_due;

  assign arriving = '{due: now + DUE_OFFSET, sweep: commit_sweep, count: commit_count,
                      rdrop: commit_rdrop, pdrop: commit_pdrop, pskip: commit_pskip,
                      frozen: 4'd0};

  always_comb begin
    for (int index = 0; index < PENDING; index++) begin
      updated[index] = entry[index];
      for (int lane = 0; lane < LANES_MAX; lane++) begin
        if (frozen_valid_q[lane] && 2'(index) < pending_count &&
            frozen_sweep_q[lane] == entry[index].sweep) begin
          updated[index].frozen[lane] = frozen_q[lane];
        end
      end
    end
  end

  assign push_index = pending_count - 2'(trailer_due);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_count <= 2'd0;
      trailer_due <= 1'b0;
    end else begin
      trailer_due <= pending_count != 2'd0 && entry[0].due == now;
      pending_count <= pending_count + 2'(commit_valid) - 2'(trailer_due);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < PENDING; index++) begin
      if (commit_valid && push_index == 2'(index)) begin
        entry[index] <= arriving;
      end else if (trailer_due && index < PENDING - 1) begin
        entry[index] <= updated[index + 1];
      end else begin
        entry[index] <= updated[index];
      end
    end
  end

  logic [63:0] trailer_word;

  assign trailer_word = {2'b10, entry[0].sweep, entry[0].count, entry[0].frozen,
                         entry[0].rdrop, entry[0].pdrop, entry[0].pskip, 11'd0};

  // lane slots
  logic [3:0]       slot_valid;
  logic [3:0][63:0] slot_word;
  logic [3:0]       slot_take;
  logic [3:0]       slot_grant;
  logic [3:0]       slot_valid_next;

  assign slot_take = result_valid & result_ready;
  assign slot_valid_next = slot_take | (slot_valid & ~slot_grant);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= 4'd0;
      result_ready <= 4'd0;
    end else begin
      slot_valid <= slot_valid_next;
      result_ready <= ~slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_MAX; lane++) begin
      if (slot_take[lane]) begin
        slot_word[lane] <= result_word[lane];
      end
    end
  end

  // round robin, starting after the last lane served
  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic       grant_any;

  always_comb begin
    grant_any = 1'b0;
    grant_lane = 2'd0;
    for (int offset = 1; offset <= LANES_MAX; offset++) begin
      if (!grant_any && slot_valid[2'(last_lane + 2'(offset))]) begin
        grant_any = 1'b1;
        grant_lane = 2'(last_lane + 2'(offset));
      end
    end
    if (trailer_due) begin
      grant_any = 1'b0;
    end
  end

  always_comb begin
    slot_grant = 4'd0;
    if (grant_any) begin
      slot_grant[grant_lane] = 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_lane <= 2'(LANES_MAX - 1);
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      res_valid <= trailer_due || grant_any;
      if (trailer_due) begin
        res_data <= trailer_word;
      end else if (grant_any) begin
        res_data <= slot_word[grant_lane];
        last_lane <= grant_lane;
      end
    end
  end

  // checks
  logic       trailer_sent;
  logic [7:0] trailer_sweep;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trailer_sent <= 1'b0;
      trailer_sweep <= 8'd0;
    end else if (trailer_due) begin
      trailer_sent <= 1'b1;
      trailer_sweep <= entry[0].sweep;
    end
  end

  a_queue_room : assert property (
    @(posedge clk) disable iff (!reset_n) commit_valid |-> pending_count < 2'(PENDING) || trailer_due);

  a_result_after_trailer : assert property (
    @(posedge clk) disable iff (!reset_n)
    grant_any && trailer_sent |-> slot_word[grant_lane][61:54] != trailer_sweep);

  for (genvar lane = 0; lane < LANES_MAX; lane++) begin : g_check
    a_slot_before_trailer : assert property (
      @(posedge clk) disable iff (!reset_n)
      trailer_due && slot_valid[lane] |-> slot_word[lane][61:54] != entry[0].sweep);

    a_lane_before_trailer : assert property (
      @(posedge clk) disable iff (!reset_n)
      trailer_due && result_valid[lane] |-> result_word[lane][61:54] != entry[0].sweep);
  end

endmodule
