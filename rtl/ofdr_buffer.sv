// Sweep buffer with two ping-pong records and the bit-reversed record read.
// A record opens at the first point of a sweep and fills one single-port
// memory, point m going to word m mod 512 as a masked half word. It commits
// at its 1,024th point or at the next sweep mark, and a commit that comes
// less than 1,024 edges after the previous accepted one is dropped and its
// memory reused. An accepted record is read from the other memory, word
// bitrev9(j) every second edge, while the next record fills the first.
module ofdr_buffer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        point_valid,
  input  logic        point_first,
  input  logic [15:0] point_re,
  input  logic [15:0] point_im,
  input  logic        sweep_mark,
  input  logic [1:0]  point_skips,

  output logic        pair_valid,
  output logic        pair_first,
  output logic [15:0] pair_a_re,
  output logic [15:0] pair_a_im,
  output logic [15:0] pair_b_re,
  output logic [15:0] pair_b_im,
  output logic [7:0]  pair_sweep,

  output logic        commit_valid,
  output logic [7:0]  commit_sweep,
  output logic [10:0] commit_count,
  output logic [3:0]  commit_rdrop,
  output logic [11:0] commit_pdrop,
  output logic [11:0] commit_pskip,

  output logic [7:0]  last_sweep,
  output logic [3:0]  status_rdrop
);

  localparam int RECORD_POINTS = 1024;

  // record state
  logic        filling;
  logic        overflow;
  logic [10:0] point_count;
  logic        write_select;
  logic [10:0] since_commit;
  logic [7:0]  sweep_next;

  // counters since the last accepted commit
  logic [3:0]  rdrop_total;
  logic [11:0] pdrop_total;
  logic [11:0] pskip_total;

  // read sequencer
  logic        read_active;
  logic [9:0]  read_step;
  logic [10:0] read_count;
  logic [7:0]  read_sweep;

  // point arrival
  logic        record_start;
  logic        point_write;
  logic        point_drop;
  logic [9:0]  write_index;
  logic [10:0] count_after;

  assign record_start = point_valid && point_first;
  assign point_write = point_valid && (point_first || filling);
  assign point_drop = point_valid && !point_first && overflow;
  assign write_index = record_start ? 10'd0 : point_count[9:0];

  always_comb begin
    count_after = point_count;
    if (record_start) begin
      count_after = 11'd1;
    end else if (point_write) begin
      count_after = point_count + 11'd1;
    end
  end

  // commit decision
  logic full_commit;
  logic short_commit;
  logic commit;
  logic spacing_ok;
  logic accepted;
  logic rejected;

  assign full_commit = point_valid && !point_first && filling && point_count == 11'(RECORD_POINTS - 1);
  assign short_commit = sweep_mark && (filling || record_start) && !full_commit;
  assign commit = full_commit || short_commit;
  assign spacing_ok = since_commit[10];
  assign accepted = commit && spacing_ok;
  assign rejected = commit && !spacing_ok;

  // counter sums, including the events of this edge
  logic [12:0] pdrop_sum;
  logic [12:0] pskip_sum;
  logic [11:0] pdrop_report;
  logic [11:0] pskip_report;

  assign pdrop_sum = {1'b0, pdrop_total} + {12'd0, point_drop};
  assign pskip_sum = {1'b0, pskip_total} + {11'd0, point_skips};
  assign pdrop_report = pdrop_sum[12] ? 12'hfff : pdrop_sum[11:0];
  assign pskip_report = pskip_sum[12] ? 12'hfff : pskip_sum[11:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      filling <= 1'b0;
      overflow <= 1'b0;
      point_count <= 11'd0;
      write_select <= 1'b0;
      // starts at the full spacing, so the first commit after reset is accepted
      since_commit <= 11'(RECORD_POINTS);
      sweep_next <= 8'd0;
      rdrop_total <= 4'd0;
      pdrop_total <= 12'd0;
      pskip_total <= 12'd0;
    end else begin
      point_count <= count_after;

      if (commit) begin
        filling <= 1'b0;
      end else if (record_start) begin
        filling <= 1'b1;
      end

      if (full_commit) begin
        overflow <= 1'b1;
      end else if (record_start) begin
        overflow <= 1'b0;
      end

      if (accepted) begin
        write_select <= !write_select;
        since_commit <= 11'd1;
        sweep_next <= sweep_next + 8'd1;
      end else if (!since_commit[10]) begin
        since_commit <= since_commit + 11'd1;
      end

      if (accepted) begin
        rdrop_total <= 4'd0;
      end else if (rejected && rdrop_total != 4'hf) begin
        rdrop_total <= rdrop_total + 4'd1;
      end

      if (accepted) begin
        pdrop_total <= 12'd0;
        pskip_total <= 12'd0;
      end else begin
        pdrop_total <= pdrop_report;
        pskip_total <= pskip_report;
      end
    end
  end

  // trailer fields
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_valid <= 1'b0;
      commit_sweep <= 8'd0;
    end else begin
      commit_valid <= accepted;
      if (accepted) begin
        commit_sweep <= sweep_next;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_rdrop <= 4'd0;
    end else if (accepted) begin
      status_rdrop <= rdrop_total;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      commit_count <= count_after;
      commit_rdrop <= rdrop_total;
      commit_pdrop <= pdrop_report;
      commit_pskip <= pskip_report;
    end
  end

  assign last_sweep = commit_sweep;

  // read sequencer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_step <= 10'd0;
    end else if (accepted) begin
      read_active <= 1'b1;
      read_step <= 10'd0;
    end else if (read_active) begin
      read_step <= read_step + 10'd1;
      if (read_step == 10'd1022) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      read_count <= count_after;
      read_sweep <= sweep_next;
    end
  end

  logic       read_request;
  logic [8:0] read_word;
  logic [8:0] read_address;

  assign read_request = read_active && !read_step[0];
  assign read_word = read_step[9:1];

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      read_address[bit_index] = read_word[8 - bit_index];
    end
  end

  // The read always uses the memory that is not being written. The select
  // flips only at an accepted commit, at least 1,024 edges after the
  // previous one, and the last word of a read is taken 1,023 edges after
  // its commit, so a record is never written while it is read.
  logic        read_select;
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [1:0]  memory_read;
  logic [17:0] memory_address;
  logic [127:0] memory_data;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign read_select = !write_select;
  assign write_data = {point_im, point_re, point_im, point_re};
  assign write_mask = write_index[9] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar record = 0; record < 2; record++) begin : g_access
    assign memory_write[record] = point_write && (write_select == 1'(record));
    assign memory_read[record] = read_request && (read_select == 1'(record));
    assign memory_enable[record] = memory_write[record] || memory_read[record];
    assign memory_address[9 * record +: 9] = memory_write[record] ? write_index[8:0] : read_address;

    a_single_port : assert property (
      @(posedge clk) disable iff (!reset_n) !(memory_write[record] && memory_read[record]));
  end

  ofdr_sram_1p512x64 u_record [1:0] (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (memory_data)
  );

  // pair pipeline, aligned with the memory's two-edge read
  logic       request_delayed;
  logic       first_delayed;
  logic       keep_a_delayed;
  logic       keep_b_delayed;
  logic       select_delayed;
  logic       keep_a;
  logic       keep_b;
  logic       select_pair;
  logic [7:0] sweep_delayed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_delayed <= 1'b0;
      first_delayed <= 1'b0;
      keep_a_delayed <= 1'b0;
      keep_b_delayed <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      keep_a <= 1'b0;
      keep_b <= 1'b0;
    end else begin
      request_delayed <= read_request;
      first_delayed <= read_request && read_word == 9'd0;
      keep_a_delayed <= read_request && {2'b00, read_address} < read_count;
      keep_b_delayed <= read_request && {2'b01, read_address} < read_count;
      pair_valid <= request_delayed;
      pair_first <= first_delayed;
      keep_a <= keep_a_delayed;
      keep_b <= keep_b_delayed;
    end
  end

  always_ff @(posedge clk) begin
    select_delayed <= read_select;
    sweep_delayed <= read_sweep;
    select_pair <= select_delayed;
    pair_sweep <= sweep_delayed;
  end

  // zero fill beyond a short record's count, and between pairs
  logic [63:0] pair_word;

  assign pair_word = select_pair ? memory_data[127:64] : memory_data[63:0];
  assign pair_a_re = keep_a ? pair_word[15:0] : 16'd0;
  assign pair_a_im = keep_a ? pair_word[31:16] : 16'd0;
  assign pair_b_re = keep_b ? pair_word[47:32] : 16'd0;
  assign pair_b_im = keep_b ? pair_word[63:48] : 16'd0;

endmodule
