// Synchronizer of the core reset, transparent in test mode.
module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset
);

  reg stage1;
  reg stage2;

  // Both stages sample rst_n without a reset of their own, so assertion
  // and release both reach the core two clock edges late.
  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~rst_n : ~stage2;

endmodule
