// Scan shift through the 16 chains of the layout netlist
`timescale 1ns / 1ps

module ofdr_scan_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        adc_valid = 1'b0;
  logic        adc_sweep = 1'b0;
  logic [13:0] adc_beat_i = '0;
  logic [13:0] adc_beat_q = '0;
  logic [13:0] adc_aux_i = '0;
  logic [13:0] adc_aux_q = '0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ofdr u_dut (.*);

  // Both clocks shift at 25 MHz, in phase
  always #20 clk = ~clk;
  always #20 hclk = ~hclk;

  // Longest chain the bench looks for, and the length of the pattern after
  // the marker bit
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;

  string netlist = "netlist";
  bit    pattern [16][PATTERN_BITS];
  int    length [16];
  logic  idle_level [16];
  int    errors [16];
  int    scan_flops = -1;
  int    chained = 0;
  int    failed = 0;

  // Inputs change at the falling edge and outputs are read late in the cycle,
  // so that neither races the clock tree
  task automatic shift(input logic [15:0] value);
    @(negedge clk);
    scan_in = value;
    @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("netlist=%s", netlist));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    for (int chain = 0; chain < 16; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(1));
      end
      length[chain] = -1;
      errors[chain] = 0;
    end

    // Fill every chain with zeros
    repeat (MAX_LENGTH) shift('0);
    #19;
    for (int chain = 0; chain < 16; chain++) begin
      idle_level[chain] = scan_out[chain];
    end

    // A marker bit, then the pattern. Edge n shifts in bit n - 1 of the
    // stream, which leaves a chain of L flip-flops after edge n + L - 1.
    for (int edge_index = 1; edge_index <= MAX_LENGTH + PATTERN_BITS + 1; edge_index++) begin
      logic [15:0] value;
      for (int chain = 0; chain < 16; chain++) begin
        if (edge_index == 1) begin
          value[chain] = 1'b1;
        end else if (edge_index - 2 < PATTERN_BITS) begin
          value[chain] = pattern[chain][edge_index - 2];
        end else begin
          value[chain] = 1'b0;
        end
      end
      shift(value);
      #19;
      for (int chain = 0; chain < 16; chain++) begin
        logic observed;
        observed = scan_out[chain] ^ (idle_level[chain] === 1'b1);
        if (length[chain] < 0) begin
          if ($isunknown(scan_out[chain])) begin
            errors[chain]++;
          end else if (observed === 1'b1) begin
            length[chain] = edge_index;
          end
        end else if (edge_index - length[chain] <= PATTERN_BITS) begin
          if (observed !== pattern[chain][edge_index - length[chain] - 1]) begin
            errors[chain]++;
          end
        end
      end
    end

    $display("scan shift: %s, marker and %0d pattern bits per chain", netlist, PATTERN_BITS);
    begin
      for (int chain = 0; chain < 16; chain++) begin
        string state;
        if ($isunknown(idle_level[chain])) begin
          state = "unknown after the zero fill";
        end else if (length[chain] < 0) begin
          state = "marker never seen";
        end else if (errors[chain] > 0) begin
          state = $sformatf("%0d pattern bits wrong", errors[chain]);
        end else begin
          state = "ok";
        end
        $display("  chain %0d: length %0d, %s%s", chain, length[chain], state,
                 idle_level[chain] === 1'b1 ? ", inverting" : "");
        if (state != "ok") begin
          failed++;
        end else begin
          chained += length[chain];
        end
      end
      $display("  %0d flip-flops on chains, %0d scan flip-flops in the netlist", chained, scan_flops);
      if (failed > 0) begin
        $error("FAIL: %0d of 16 scan chains do not carry their pattern", failed);
      end else if (chained != scan_flops) begin
        $error("FAIL: the chains hold %0d flip-flops of the netlist's %0d", chained, scan_flops);
      end else begin
        $display("PASS: scan shift");
      end
    end
    $finish;
  end

endmodule
