// Control outputs of the layout netlist after reset from an unknown start
`timescale 1ns / 1ps

module ofdr_xprop_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ofdr u_dut (.*);

  always #3.846 clk = ~clk;
  always #7.692 hclk = ~hclk;

  // Reset lengths of the specification: 16 clk and 8 hclk cycles at least
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 200;

  string netlist = "netlist";
  int    unknown [string];
  int    checked = 0;

  task automatic sample(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
    end
  endtask

  initial begin
    void'($value$plusargs("netlist=%s", netlist));

    // The demonstration run leaves both resets off to show the check failing
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample("res_valid", 16'(res_valid));
      sample("ahb_hreadyout", 16'(ahb_hreadyout));
      sample("ahb_hresp", 16'(ahb_hresp));
      for (int chain = 0; chain < 16; chain++) begin
        sample($sformatf("scan_out[%0d]", chain), 16'(scan_out[chain]));
      end
      checked++;
    end

    $display("four-state reset: %s, %0d clk cycles after reset, %0d outputs unknown",
             netlist, checked, unknown.size());
    foreach (unknown[name]) begin
      $display("  %s unknown in %0d of %0d cycles", name, unknown[name], checked);
    end
    if (unknown.size() > 0) begin
      $error("FAIL: %0d control outputs unknown after reset", unknown.size());
    end else begin
      $display("PASS: four-state reset");
    end
    $finish;
  end

endmodule
