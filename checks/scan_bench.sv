`timescale 1ns/1ps

module scan_bench;

  localparam CHAINS = 16;
  localparam PATTERN = 200;

  // SHIFT CLOCKS
  // Both clocks run at the shift mode's 100 MHz. The last chain holds the hclk flops alone.

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 hclk = ~hclk;
  end

  // DESIGN

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  rake dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_valid (1'b0),
    .smp_ready (),
    .smp_data  (128'd0),
    .sym_valid (),
    .sym_ready (1'b0),
    .sym_data  (),
    .rpt_valid (),
    .rpt_ready (1'b0),
    .rpt_data  (),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (16'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hmastlock (1'b0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAINS

  int length [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $error("SCAN no length for chain %0d", i);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[i] > longest) longest = length[i];
      for (int k = 0; k < length[i] + PATTERN; k++) pattern[i].push_back(1'($urandom));
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      compared[i] = 0;
      unknown[i] = 0;
    end
  end

  // SHIFT AND COMPARE
  // Each flop's QN feeds the next scan input, so a chain of odd length returns the pattern
  // inverted. Before rising edge k the input carries bit k, and the output shows the bit
  // that entered length edges earlier.

  task automatic step(int chain, int k);
    bit expected;
    if (k >= length[chain] && k < length[chain] + PATTERN) begin
      expected = pattern[chain][k - length[chain]] ^ length[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if ($isunknown(scan_out[chain])) unknown[chain]++;
        if (first_mismatch[chain] < 0) first_mismatch[chain] = k;
      end
    end
    scan_in[chain] = k < length[chain] + PATTERN ? pattern[chain][k] : 1'b0;
  endtask

  int core_edge = 0;
  int fabric_edge = 0;

  always @(negedge clk) begin
    for (int i = 0; i < CHAINS - 1; i++) step(i, core_edge);
    core_edge++;
  end

  always @(negedge hclk) begin
    step(CHAINS - 1, fabric_edge);
    fabric_edge++;
  end

  initial begin
    int failures;
    #1;
    wait (core_edge > longest + PATTERN && fabric_edge > longest + PATTERN);
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] != 0 || compared[i] != PATTERN) begin
        failures++;
        $display("SCAN chain %0d length %0d: FAIL, %0d of %0d bits wrong (%0d unknown), first at shift %0d", i,
                 length[i], mismatches[i], compared[i], unknown[i], first_mismatch[i]);
      end else begin
        $display("SCAN chain %0d length %0d: %0d bits arrived after %0d shifts", i, length[i], compared[i], length[i]);
      end
    end
    if (failures != 0) begin
      $error("SCAN %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
