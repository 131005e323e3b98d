// Lane stand-in for the host bridge bench
module tb_host_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        boundary,

  input  logic        table_write,
  input  logic [4:0]  table_entry,
  input  logic        table_enable,
  input  logic [9:0]  table_start,
  output logic [10:0] table_read_data,
  input  logic        commit_request,
  output logic        commit_busy,
  output logic        commit_pending,
  output logic [31:0] reject_mask,
  input  logic        freeze,
  output logic        boundary_frozen,
  input  logic        spectrum_read,
  input  logic [8:0]  spectrum_address,
  output logic [31:0] spectrum_data,
  output logic        spectrum_done,

  output int          table_writes,
  output int          commits,
  output int          faults
);

  logic [10:0] shadow [32];
  logic [5:0]  check_entry;
  logic [10:0] last_valid_start;
  logic        any_valid;
  logic [31:0] rejected;
  logic [3:0]  read_delay;
  logic [8:0]  read_address;

  // Spectrum read latency differs per lane so that the bridge waits on done
  localparam int READ_LATENCY = 2 + LANE;

  // Shadow table
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 32; entry++) begin
        shadow[entry] <= 11'd0;
      end
      table_read_data <= 11'd0;
      table_writes <= 0;
    end else begin
      if (table_write) begin
        shadow[table_entry] <= {table_enable, table_start};
        table_writes <= table_writes + 1;
      end
      table_read_data <= shadow[table_entry];
    end
  end

  // Commit check, one entry an edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_busy <= 1'b0;
      commit_pending <= 1'b0;
      reject_mask <= 32'd0;
      check_entry <= 6'd0;
      any_valid <= 1'b0;
      last_valid_start <= 11'd0;
      rejected <= 32'd0;
      boundary_frozen <= 1'b0;
      commits <= 0;
    end else begin
      if (commit_request) begin
        commit_busy <= 1'b1;
        check_entry <= 6'd0;
        any_valid <= 1'b0;
        rejected <= 32'd0;
        commits <= commits + 1;
      end else if (commit_busy && check_entry == 6'd32) begin
        commit_busy <= 1'b0;
        commit_pending <= 1'b1;
        reject_mask <= rejected;
      end else if (commit_busy) begin
        if (shadow[check_entry[4:0]][10]) begin
          if (shadow[check_entry[4:0]][9:0] <= 10'd992
              && (!any_valid || {1'b0, shadow[check_entry[4:0]][9:0]} >= last_valid_start + 11'd32)) begin
            any_valid <= 1'b1;
            last_valid_start <= {1'b0, shadow[check_entry[4:0]][9:0]};
          end else begin
            rejected[check_entry[4:0]] <= 1'b1;
          end
        end
        check_entry <= check_entry + 6'd1;
      end

      if (boundary) begin
        boundary_frozen <= freeze;
        if (!commit_busy) begin
          commit_pending <= 1'b0;
        end
      end
    end
  end

  // Spectrum port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_delay <= 4'd0;
      spectrum_done <= 1'b0;
      read_address <= 9'd0;
    end else begin
      spectrum_done <= 1'b0;
      if (spectrum_read) begin
        read_delay <= 4'(READ_LATENCY);
        read_address <= spectrum_address;
      end else if (read_delay == 4'd1) begin
        read_delay <= 4'd0;
        spectrum_done <= 1'b1;
        spectrum_data <= {2'(LANE), 5'd0, read_address, 7'h55, read_address ^ 9'h1A5};
      end else if (read_delay != 4'd0) begin
        read_delay <= read_delay - 4'd1;
      end
    end
  end

  // Host protocol checks
  initial faults = 0;

  always @(posedge clk) begin
    if (reset_n && table_write && (commit_busy || commit_pending)) begin
      $display("FAIL lane %0d: table write while busy or pending", LANE);
      faults++;
    end
    if (reset_n && commit_request && (commit_busy || commit_pending)) begin
      $display("FAIL lane %0d: commit request while busy or pending", LANE);
      faults++;
    end
  end

endmodule
