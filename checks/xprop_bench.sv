`timescale 1ns/1ps

module xprop_bench;

  // CLOCKS

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.508625 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // DESIGN
  // Every input starts unknown, as at power-up, and is driven only from the reset on.

  logic         rst_n;
  logic         hresetn;
  logic         smp_valid;
  logic [127:0] smp_data;
  logic         sym_ready;
  logic         rpt_ready;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [31:0]  hwdata;
  wire          smp_ready;
  wire          sym_valid;
  wire  [63:0]  sym_data;
  wire          rpt_valid;
  wire  [63:0]  rpt_data;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [15:0]  scan_out;

  rake dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'b0011),
    .hmastlock (1'b0),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // MONITORS
  // A domain's outputs are judged from the fourth edge of its clock with its reset low.

  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  int unknowns = 0;
  int accesses = 0;
  int answers = 0;
  int samples = 0;
  int cycles = 0;

  task automatic report_unknown(string name, logic [15:0] value);
    unknowns++;
    if (unknowns <= 20) $display("XPROP unknown %s = %0b at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges < 4) core_reset_edges++;
    if (core_reset_edges >= 4) begin
      if ($isunknown(smp_ready)) report_unknown("smp_ready", smp_ready);
      if ($isunknown(sym_valid)) report_unknown("sym_valid", sym_valid);
      if ($isunknown(rpt_valid)) report_unknown("rpt_valid", rpt_valid);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && fabric_reset_edges < 4) fabric_reset_edges++;
    if (fabric_reset_edges >= 4) begin
      if ($isunknown(hreadyout)) report_unknown("hreadyout", hreadyout);
      if ($isunknown(hresp)) report_unknown("hresp", hresp);
    end
  end

  // HOST

  task automatic ahb(input bit write, input bit [15:0] address, input bit [31:0] data);
    int waits;
    accesses++;
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 400);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 400);
    if (waits >= 400) $display("XPROP note: access to 0x%04h got no answer", address);
    else answers++;
    if (!write) $display("XPROP read 0x%04h: %h %s", address, hrdata, hresp === 1'b1 ? "ERROR" : "OKAY");
  endtask

  // SAMPLES AND SINKS

  bit streaming = 0;

  always @(posedge clk) begin
    cycles++;
    if (smp_valid === 1'b1 && smp_ready === 1'b1) samples++;
    if (rst_n === 1'b1) begin
      if (smp_valid !== 1'b1 || smp_ready === 1'b1) begin
        smp_valid <= streaming && ($urandom_range(3) == 0);
        smp_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      sym_ready <= $urandom_range(1);
      rpt_ready <= $urandom_range(1);
    end
  end

  // STIMULUS
  // Context 3 is written and enabled on profile 0 and then cleared, with samples flowing.

  initial begin
    #20.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    sym_ready = 1'b0;
    rpt_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    #0.3;
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);

    ahb(0, 16'h0000, 0);
    ahb(0, 16'h0008, 0);
    ahb(1, 16'h0004, 0);
    ahb(1, 16'h1000, 32'h0000_8404);
    ahb(1, 16'h080c, 0);
    streaming = 1;
    ahb(1, 16'h0040, 3);
    ahb(1, 16'h0044, 32'h0000_0010);
    ahb(1, 16'h0048, 32'h0003_ffff);
    ahb(1, 16'h004c, 0);
    ahb(1, 16'h0050, 0);
    ahb(0, 16'h0044, 0);
    ahb(1, 16'h0010, 3);
    repeat (300) @(posedge hclk);
    ahb(0, 16'h000c, 0);
    ahb(1, 16'h0014, 3);
    ahb(0, 16'h0100, 0);
    streaming = 0;
    repeat (100) @(posedge hclk);
    $display("XPROP %0d core cycles, %0d samples taken, %0d of %0d accesses answered", cycles, samples, answers, accesses);

    if (core_reset_edges < 4 || fabric_reset_edges < 4) begin
      $error("XPROP the resets never acted");
      $display("XPROP FAIL");
    end else if (unknowns != 0) begin
      $error("XPROP %0d unknown control outputs after reset", unknowns);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
