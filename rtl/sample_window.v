// Half-chip sample window of the running context, four groups of eight.
module sample_window (
  input              clk,
  input              reset,
  input              test_enable,
  input              hold,
  input              read_issue,
  input  [1:0]       read_phase,
  input              read_antenna,
  input  [1:0]       read_bank,
  input  [511:0]     bank_rdata,
  output reg [575:0] window
);

  // READ TRACKING
  // The settings of each read travel with it, because a read issued in
  // the last cycle of a visit already belongs to the next context.
  reg       arrive;
  reg [1:0] arrive_phase;
  reg       arrive_antenna;
  reg [1:0] arrive_bank;
  reg       pending;

  always @(posedge clk) begin
    if (reset)
      arrive <= 1'b0;
    else
      arrive <= read_issue;
  end

  always @(posedge clk) begin
    if (read_issue) begin
      arrive_phase <= read_phase;
      arrive_antenna <= read_antenna;
      arrive_bank <= read_bank;
    end
  end

  // Each sample enters as I + Q and I - Q, 9 bits each, so that every lane
  // despreads a chip with one signed term per output.
  function [17:0] sum_difference;
    input [15:0] sample;
    reg   [8:0]  real_part;
    reg   [8:0]  imaginary_part;
    begin
      real_part = {sample[7], sample[7:0]};
      imaginary_part = {sample[15], sample[15:8]};
      sum_difference = {real_part - imaginary_part, real_part + imaginary_part};
    end
  endfunction

  // GROUP BUILD
  // Chip m of a read lies in bank (read_bank + m) % 4. With phase 2 or 3
  // a group spans five chips, and the first is the last of the previous read.
  reg  [63:0]  kept;
  reg  [255:0] chips;
  reg  [319:0] span;
  reg  [127:0] picked;
  reg  [143:0] group;
  reg  [1:0]   bank;
  integer      m;
  integer      i;
  integer      index;

  always @(*) begin
    for (m = 0; m < 4; m = m + 1) begin
      bank = arrive_bank + m[1:0];
      chips[64*m +: 64] = bank_rdata[128*bank + 64*arrive_antenna +: 64];
    end
    if (arrive_phase[1])
      span = {chips, kept};
    else
      span = {64'd0, chips};
    for (i = 0; i < 8; i = i + 1) begin
      index = {30'd0, arrive_phase} + 2*i;
      picked[16*i +: 16] = span[16*index +: 16];
      group[18*i +: 18] = {sum_difference(picked[16*i +: 16])};
    end
  end

  // HELD READ
  // A read that returns in a held cycle is kept here, since the macro
  // output is only good for one cycle.
  reg [143:0] pending_group;
  reg [63:0]  pending_kept;
  wire        pending_clk;

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (reset | (arrive & hold) | (pending & ~hold)),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= arrive & hold | pending & hold;
  end

  always @(posedge pending_clk) begin
    if (arrive & hold) begin
      pending_group <= group;
      pending_kept <= chips[192 +: 64];
    end
  end

  // SHIFT
  wire shift = ~hold & (arrive | pending);
  wire window_clk;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (reset | shift),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    if (pending) begin
      window <= {pending_group, window[575:144]};
      kept <= pending_kept;
    end else begin
      window <= {group, window[575:144]};
      kept <= chips[192 +: 64];
    end
  end

endmodule
