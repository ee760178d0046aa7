// Sample stream input with its write register and write pointer.
module smp_in (
  input          clk,
  input          reset,
  input          test_enable,
  input          smp_valid,
  output reg     smp_ready,
  input  [127:0] smp_data,
  input          read_enable,
  output         write_enable,
  output [1:0]   write_bank,
  output [7:0]   write_addr,
  output [127:0] write_data,
  output reg [11:0] write_pointer,
  output         chip_written
);

  reg         full;
  reg [127:0] beat;

  wire accept = smp_valid & smp_ready;

  // A beat waits until its bank is not read. Banks are read together,
  // so any cycle without reads will do.
  assign write_enable = full & ~read_enable;
  assign write_bank = write_pointer[1:0];
  assign write_addr = write_pointer[9:2];
  assign write_data = beat;
  assign chip_written = write_enable;

  always @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      smp_ready <= 1'b0;
      write_pointer <= 12'd0;
    end else begin
      full <= accept | (full & ~write_enable);
      smp_ready <= ~(accept | (full & ~write_enable));
      if (write_enable)
        write_pointer <= write_pointer + 12'd1;
    end
  end

  // BEAT REGISTER
  wire beat_clk;

  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (reset | accept),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    if (accept)
      beat <= smp_data;
  end

endmodule
