// Gate table of one lane: shadow, commit check, pending and committed copies
module ofdr_lane_table (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        table_write,
  input  logic [4:0]  table_entry,
  input  logic        table_enable,
  input  logic [9:0]  table_start,
  output logic [10:0] table_read_data,

  input  logic        commit_request,
  output logic        commit_busy,
  output logic        commit_pending,
  output logic [31:0] reject_mask,

  input  logic        boundary,
  output logic [31:0] sweep_valid,
  output logic [9:0]  committed_start [32]
);

  localparam logic [10:0] LAST_START = 11'd992;
  localparam logic [10:0] GATE_BINS = 11'd32;

  logic [31:0] shadow_enable;
  logic [9:0]  shadow_start [32];
  logic [31:0] pending_valid;
  logic [31:0] committed_valid;

  // Shadow table
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_enable <= '0;
      for (int entry = 0; entry < 32; entry++) begin
        shadow_start[entry] <= '0;
      end
    end else if (table_write) begin
      shadow_enable[table_entry] <= table_enable;
      shadow_start[table_entry] <= table_start;
    end
  end

  assign table_read_data = {shadow_enable[table_entry], shadow_start[table_entry]};

  // Commit check, one entry an edge
  logic [4:0]  check_entry;
  logic [9:0]  check_start;
  logic        check_enable;
  logic [9:0]  last_start;
  logic        last_found;
  logic        entry_valid;

  assign check_start = shadow_start[check_entry];
  assign check_enable = shadow_enable[check_entry];
  assign entry_valid = check_enable
                    && {1'b0, check_start} <= LAST_START
                    && (!last_found || {1'b0, check_start} >= {1'b0, last_start} + GATE_BINS);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_busy <= 1'b0;
      commit_pending <= 1'b0;
      check_entry <= '0;
      last_start <= '0;
      last_found <= 1'b0;
      pending_valid <= '0;
      reject_mask <= '0;
      committed_valid <= '0;
    end else begin
      if (commit_request && !commit_busy) begin
        commit_busy <= 1'b1;
        check_entry <= '0;
        last_found <= 1'b0;
      end

      if (commit_busy) begin
        pending_valid[check_entry] <= entry_valid;
        reject_mask[check_entry] <= check_enable && !entry_valid;
        if (entry_valid) begin
          last_start <= check_start;
          last_found <= 1'b1;
        end
        check_entry <= check_entry + 5'd1;
        if (check_entry == 5'd31) begin
          commit_busy <= 1'b0;
          commit_pending <= 1'b1;
        end
      end

      if (boundary && commit_pending) begin
        committed_valid <= pending_valid;
        commit_pending <= 1'b0;
      end
    end
  end

  // The shadow stays unchanged while a commit is pending, so its starts
  // are copied at the boundary rather than held in a third table.
  always_ff @(posedge clk) begin
    if (boundary && commit_pending) begin
      for (int entry = 0; entry < 32; entry++) begin
        committed_start[entry] <= shadow_start[entry];
      end
    end
  end

  assign sweep_valid = commit_pending ? pending_valid : committed_valid;

endmodule
