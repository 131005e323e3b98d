// AHB-Lite side of the host bridge, on hclk.
// We check each transfer in its address phase and answer errors, IDLE and
// BUSY straight away. A good transfer is handed to the compute side by a
// four-phase request level with the held request words, and it completes
// when the synchronized acknowledge comes back. A compute reset seen before
// the acknowledge ends the transfer with ERROR.
module ofdr_host_bus #(
  parameter int LANES = 3
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request_level,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_synced,
  input  logic [31:0] response_data,
  input  logic        response_error,

  output logic        bus_reset_flag,
  input  logic        compute_reset_synced
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_DATA,
    STATE_START,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;

  // Address phase decode
  logic       transfer_valid;
  logic [9:0] control_index;
  logic [1:0] gate_lane;
  logic [1:0] spectrum_lane;
  logic       control_region;
  logic       gate_region;
  logic       spectrum_region;
  logic       read_only;
  logic       address_error;

  assign transfer_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign control_index = ahb_haddr[11:2];
  assign gate_lane = ahb_haddr[8:7];
  assign spectrum_lane = ahb_haddr[12:11];

  assign control_region = (ahb_haddr[15:12] == 4'h0) && (32'(control_index) < 32'(5 + LANES));
  assign gate_region = (ahb_haddr[15:9] == 7'h08) && (32'(gate_lane) < 32'(LANES));
  assign spectrum_region = (ahb_haddr[15:13] == 3'b100) && (32'(spectrum_lane) < 32'(LANES));

  // ID, STATUS and every REJECT_k
  assign read_only = spectrum_region
                   || (control_region && (control_index == 10'd0 || control_index == 10'd2 || control_index >= 10'd5));

  assign address_error = (ahb_hsize != 3'b010)
                      || (ahb_haddr[1:0] != 2'b00)
                      || !(control_region || gate_region || spectrum_region)
                      || (ahb_hwrite && read_only);

  // Reset indication for the compute side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_reset_flag <= 1'b1;
    end else begin
      bus_reset_flag <= 1'b0;
    end
  end

  // Held request words
  always_ff @(posedge hclk) begin
    if (state == STATE_IDLE && transfer_valid) begin
      request_address <= ahb_haddr[15:2];
      request_write <= ahb_hwrite;
    end
    if (state == STATE_WRITE_DATA) begin
      request_data <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (state == STATE_WAIT && acknowledge_synced && !request_write && !response_error) begin
      ahb_hrdata <= response_data;
    end
  end

  // Transfer control and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      request_level <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (transfer_valid && (address_error || compute_reset_synced)) begin
            state <= STATE_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer_valid && ahb_hwrite) begin
            state <= STATE_WRITE_DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (transfer_valid && !acknowledge_synced) begin
            state <= STATE_WAIT;
            request_level <= 1'b1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (transfer_valid) begin
            state <= STATE_START;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        // A new request waits until the previous acknowledge has fallen
        STATE_WRITE_DATA,
        STATE_START: begin
          if (compute_reset_synced) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_synced) begin
            state <= STATE_WAIT;
            request_level <= 1'b1;
          end else begin
            state <= STATE_START;
          end
        end

        // The acknowledge wins over a compute reset seen in the same edge,
        // because the response words hold no reset and are already valid.
        STATE_WAIT: begin
          if (acknowledge_synced) begin
            request_level <= 1'b0;
            if (response_error) begin
              state <= STATE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= STATE_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (compute_reset_synced) begin
            state <= STATE_ERROR;
            request_level <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        STATE_ERROR: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end

        default: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

endmodule
