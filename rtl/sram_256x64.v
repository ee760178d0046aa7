// Single-port 256x64 SRAM macro behind its own clock gate.
module sram_256x64 (
  input          clk,
  input          test_enable,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [63:0]  wdata,
  output [63:0]  rdata
);

  wire macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
