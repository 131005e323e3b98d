// Compute side of the host bridge, on clk.
// When the synchronized request rises we copy the held request words, carry
// out the access on the control registers or through a lane, and raise the
// acknowledge with the response words. The acknowledge falls once the request
// has fallen. A bus reset seen here drops whatever access is in progress.
module ofdr_host_registers #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   request_synced,
  input  logic [13:0]            request_address,
  input  logic                   request_write,
  input  logic [31:0]            request_data,
  output logic                   acknowledge_level,
  output logic [31:0]            response_data,
  output logic                   response_error,

  output logic                   compute_reset_flag,
  input  logic                   bus_reset_synced,

  output logic [LANES-1:0]       table_write,
  output logic [4:0]             table_entry,
  output logic                   table_enable,
  output logic [9:0]             table_start,
  input  logic [LANES-1:0][10:0] table_read_data,
  output logic [LANES-1:0]       commit_request,
  input  logic [LANES-1:0]       commit_busy,
  input  logic [LANES-1:0]       commit_pending,
  input  logic [LANES-1:0][31:0] reject_mask,
  output logic [LANES-1:0]       freeze,
  output logic [4:0]             power_shift,
  input  logic [LANES-1:0]       boundary_frozen,
  output logic [LANES-1:0]       spectrum_read,
  output logic [8:0]             spectrum_address,
  input  logic [LANES-1:0][31:0] spectrum_data,
  input  logic [LANES-1:0]       spectrum_done,
  input  logic [7:0]             last_sweep,
  input  logic [3:0]             status_rdrop
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TABLE_READ,
    STATE_SPECTRUM,
    STATE_COMMIT,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;

  // Lane inputs padded to four lanes
  logic [3:0]       busy_lanes;
  logic [3:0]       pending_lanes;
  logic [3:0]       frozen_lanes;
  logic [3:0]       freeze_lanes;
  logic [3:0]       done_lanes;
  logic [3:0][10:0] table_lanes;
  logic [3:0][31:0] reject_lanes;
  logic [3:0][31:0] spectrum_lanes;

  always_comb begin
    busy_lanes = '0;
    pending_lanes = '0;
    frozen_lanes = '0;
    freeze_lanes = '0;
    done_lanes = '0;
    table_lanes = '0;
    reject_lanes = '0;
    spectrum_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      busy_lanes[lane] = commit_busy[lane];
      pending_lanes[lane] = commit_pending[lane];
      frozen_lanes[lane] = boundary_frozen[lane];
      freeze_lanes[lane] = freeze[lane];
      done_lanes[lane] = spectrum_done[lane];
      table_lanes[lane] = table_read_data[lane];
      reject_lanes[lane] = reject_mask[lane];
      spectrum_lanes[lane] = spectrum_data[lane];
    end
  end

  // Copy of the request words
  logic [13:0] command_address;
  logic        command_write;
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_synced) begin
      command_address <= request_address;
      command_write <= request_write;
      command_data <= request_data;
    end
  end

  // Command decode
  logic       control_access;
  logic       gate_access;
  logic       spectrum_access;
  logic [9:0] control_index;
  logic [1:0] gate_lane;
  logic [1:0] spectrum_lane;
  logic [3:0] lane_present;
  logic       busy_gate_lane;
  logic       commit_invalid;
  logic       commit_blocked;

  assign control_access = command_address[13:10] == 4'h0;
  assign gate_access = command_address[13:10] == 4'h1;
  assign spectrum_access = command_address[13];
  assign control_index = command_address[9:0];
  assign gate_lane = command_address[6:5];
  assign spectrum_lane = command_address[10:9];

  always_comb begin
    lane_present = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_present[lane] = 1'b1;
    end
  end

  assign busy_gate_lane = busy_lanes[gate_lane] || pending_lanes[gate_lane];
  assign commit_invalid = |(command_data & ~{28'd0, lane_present});
  assign commit_blocked = |(command_data[3:0] & (busy_lanes | pending_lanes));

  // Control register read data
  logic [31:0] control_read_data;
  logic [1:0]  reject_lane;

  assign reject_lane = control_index[1:0] - 2'd1;

  // Metal revision, one tie pair a bit
  logic [7:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    ofdr_revision_bit #(
      .VALUE (ofdr_pkg::METAL_REVISION[bit_index])
    ) u_bit (
      .value (metal_revision[bit_index])
    );
  end

  always_comb begin
    case (control_index)
      10'd0: control_read_data = {16'h0FD2, metal_revision, 4'd0, 4'(LANES)};
      10'd1: control_read_data = {27'd0, power_shift};
      10'd2: control_read_data = {4'd0, status_rdrop, last_sweep, 8'd0, frozen_lanes, pending_lanes};
      10'd3: control_read_data = {28'd0, pending_lanes};
      10'd4: control_read_data = {28'd0, freeze_lanes};
      default: control_read_data = reject_lanes[reject_lane];
    endcase
  end

  // Wait for table reads and commits
  logic [1:0] wait_count;

  // Reset indication for the bus side
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compute_reset_flag <= 1'b1;
    end else begin
      compute_reset_flag <= 1'b0;
    end
  end

  // Lane address and write words
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      table_entry <= command_address[4:0];
      table_enable <= command_data[31];
      table_start <= command_data[9:0];
      spectrum_address <= command_address[8:0];
    end
  end

  // Held response words
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      response_error <= 1'b0;
      response_data <= 32'd0;
      if (control_access && !command_write) begin
        response_data <= control_read_data;
      end
      if (control_access && command_write && control_index == 10'd3) begin
        response_error <= commit_invalid || commit_blocked;
      end
      if (gate_access && command_write) begin
        response_error <= busy_gate_lane;
      end
    end
    if (state == STATE_TABLE_READ && wait_count == 2'd0) begin
      response_data <= {table_lanes[gate_lane][10], 21'd0, table_lanes[gate_lane][9:0]};
    end
    if (state == STATE_SPECTRUM && done_lanes[spectrum_lane]) begin
      response_data <= spectrum_lanes[spectrum_lane];
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      acknowledge_level <= 1'b0;
      wait_count <= 2'd0;
      power_shift <= 5'd0;
      freeze <= '0;
      table_write <= '0;
      commit_request <= '0;
      spectrum_read <= '0;
    end else begin
      table_write <= '0;
      commit_request <= '0;
      spectrum_read <= '0;

      if (bus_reset_synced) begin
        state <= STATE_IDLE;
        acknowledge_level <= 1'b0;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (request_synced) begin
              state <= STATE_DECODE;
            end
          end

          STATE_DECODE: begin
            state <= STATE_ACKNOWLEDGE;
            acknowledge_level <= 1'b1;

            if (control_access && command_write && control_index == 10'd1) begin
              power_shift <= command_data[4:0];
            end

            if (control_access && command_write && control_index == 10'd4) begin
              freeze <= command_data[LANES-1:0];
            end

            if (control_access && command_write && control_index == 10'd3 && !commit_invalid && !commit_blocked && command_data[3:0] != 4'd0) begin
              commit_request <= command_data[LANES-1:0];
              state <= STATE_COMMIT;
              acknowledge_level <= 1'b0;
              wait_count <= 2'd2;
            end

            for (int lane = 0; lane < LANES; lane++) begin
              if (gate_access && command_write && !busy_gate_lane && 32'(gate_lane) == lane) begin
                table_write[lane] <= 1'b1;
              end
            end

            if (gate_access && !command_write) begin
              state <= STATE_TABLE_READ;
              acknowledge_level <= 1'b0;
              wait_count <= 2'd1;
            end

            for (int lane = 0; lane < LANES; lane++) begin
              if (spectrum_access && 32'(spectrum_lane) == lane) begin
                spectrum_read[lane] <= 1'b1;
              end
            end

            if (spectrum_access) begin
              state <= STATE_SPECTRUM;
              acknowledge_level <= 1'b0;
            end
          end

          // The table entry reaches the lane one edge after DECODE, and the
          // lane may register its read data once, so we sample two edges on.
          STATE_TABLE_READ: begin
            if (wait_count == 2'd0) begin
              state <= STATE_ACKNOWLEDGE;
              acknowledge_level <= 1'b1;
            end else begin
              wait_count <= wait_count - 2'd1;
            end
          end

          STATE_SPECTRUM: begin
            if (done_lanes[spectrum_lane]) begin
              state <= STATE_ACKNOWLEDGE;
              acknowledge_level <= 1'b1;
            end
          end

          // commit_busy is polled from the third edge after the request,
          // which gives the lane one edge to register the request.
          STATE_COMMIT: begin
            if (wait_count != 2'd0) begin
              wait_count <= wait_count - 2'd1;
            end else if ((busy_lanes & command_data[3:0]) == 4'd0) begin
              state <= STATE_ACKNOWLEDGE;
              acknowledge_level <= 1'b1;
            end
          end

          STATE_ACKNOWLEDGE: begin
            if (!request_synced) begin
              state <= STATE_IDLE;
              acknowledge_level <= 1'b0;
            end
          end

          default: begin
            state <= STATE_IDLE;
            acknowledge_level <= 1'b0;
          end
        endcase
      end
    end
  end

endmodule
