// Symbol rounding, saturation, FIFO and the symbol stream.
module symbol_out #(
  parameter LANES = 16
) (
  input                  clk,
  input                  reset,
  input                  test_enable,
  input  [LANES-1:0]     dump_valid,
  input  [LANES-1:0]     dump_search,
  input  [LANES*20-1:0]  dump_i,
  input  [LANES*20-1:0]  dump_q,
  input  [LANES*24-1:0]  dump_tag,
  output [LANES-1:0]     dump_take_symbol,
  output reg             sym_valid,
  input                  sym_ready,
  output reg [63:0]      sym_data
);

  localparam integer DEPTH = 8;

  // BATCHES
  // Dumps present together form a batch, taken in lane order. Dumps that
  // arrive meanwhile wait for the next batch, so dumps of one cycle always
  // leave in lane order.
  reg  [LANES-1:0] batch;
  reg  [LANES-1:0] pick;
  reg              pick_valid;
  reg  [3:0]       fill;
  reg              stage1_valid;
  reg              stage2_valid;

  wire [4:0]       in_flight = {1'b0, fill} + {4'd0, stage1_valid} + {4'd0, stage2_valid};
  wire             room = in_flight < DEPTH[4:0];
  wire [LANES-1:0] take = pick & {LANES{pick_valid & room}};
  wire [LANES-1:0] fingers = dump_valid & ~dump_search;
  wire [LANES-1:0] remaining = batch & ~take;
  wire [LANES-1:0] fresh = fingers & ~take;
  wire [LANES-1:0] next_batch = (|remaining) ? remaining : fresh;
  wire [LANES-1:0] next_pick = next_batch & ~(next_batch - {{(LANES-1){1'b0}}, 1'b1});

  assign dump_take_symbol = take;

  always @(posedge clk) begin
    if (reset) begin
      batch <= {LANES{1'b0}};
      pick <= {LANES{1'b0}};
      pick_valid <= 1'b0;
    end else begin
      batch <= next_batch;
      pick <= next_pick;
      pick_valid <= |next_batch;
    end
  end

  // STAGE 1 SELECT
  reg  [19:0] select_i;
  reg  [19:0] select_q;
  reg  [23:0] select_tag;
  reg  [4:0]  select_lane;
  integer     k;

  always @(*) begin
    select_i = 20'd0;
    select_q = 20'd0;
    select_tag = 24'd0;
    select_lane = 5'd0;
    for (k = 0; k < LANES; k = k + 1) begin
      if (pick[k]) begin
        select_i = select_i | dump_i[20*k +: 20];
        select_q = select_q | dump_q[20*k +: 20];
        select_tag = select_tag | dump_tag[24*k +: 24];
        select_lane = select_lane | k[4:0];
      end
    end
  end

  reg [19:0] stage1_i;
  reg [19:0] stage1_q;
  reg [23:0] stage1_tag;
  reg [4:0]  stage1_lane;
  wire       any_take = |take;
  wire       pipe_clk;

  clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (reset | any_take | stage1_valid | stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always @(posedge pipe_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= any_take;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge pipe_clk) begin
    if (any_take) begin
      stage1_i <= select_i;
      stage1_q <= select_q;
      stage1_tag <= select_tag;
      stage1_lane <= select_lane;
    end
  end

  // STAGE 2 ROUND
  // Half of the last kept step is added before the shift, so that the
  // shift rounds half up.
  wire [3:0]  shift = stage1_tag[15:12];
  wire [20:0] half = (shift == 4'd0) ? 21'd0 : (21'd1 << (shift - 4'd1));

  reg [20:0] stage2_i;
  reg [20:0] stage2_q;
  reg [3:0]  stage2_shift;
  reg [11:0] stage2_chip;
  reg [7:0]  stage2_ctx;
  reg [4:0]  stage2_lane;

  always @(posedge pipe_clk) begin
    if (stage1_valid) begin
      stage2_i <= {stage1_i[19], stage1_i} + half;
      stage2_q <= {stage1_q[19], stage1_q} + half;
      stage2_shift <= shift;
      stage2_chip <= stage1_tag[11:0];
      stage2_ctx <= stage1_tag[23:16];
      stage2_lane <= stage1_lane;
    end
  end

  // STAGE 3 SHIFT AND SATURATE
  function [15:0] saturate;
    input [20:0] value;
    input [3:0]  amount;
    reg   [20:0] shifted;
    begin
      shifted = $signed(value) >>> amount;
      if (shifted[20:15] == 6'b000000 || shifted[20:15] == 6'b111111)
        saturate = shifted[15:0];
      else if (shifted[20])
        saturate = 16'h8000;
      else
        saturate = 16'h7FFF;
    end
  endfunction

  wire [56:0] entry = {stage2_ctx, stage2_lane, stage2_chip, saturate(stage2_q, stage2_shift), saturate(stage2_i, stage2_shift)};

  // FIFO
  reg  [56:0] slots [0:DEPTH-1];
  reg  [2:0]  write_index;
  reg  [2:0]  read_index;
  wire        empty = (fill == 4'd0);
  wire        unload = ~empty & (~sym_valid | sym_ready);
  wire        fifo_clk;

  clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (reset | stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always @(posedge fifo_clk) begin
    if (stage2_valid)
      slots[write_index] <= entry;
  end

  always @(posedge clk) begin
    if (reset) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (stage2_valid)
        write_index <= write_index + 3'd1;
      if (unload)
        read_index <= read_index + 3'd1;
      fill <= fill + {3'd0, stage2_valid} - {3'd0, unload};
    end
  end

  // STREAM REGISTER
  wire stream_clk;

  clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (reset | unload | sym_ready),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always @(posedge stream_clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
      sym_data <= 64'd0;
    end else if (unload) begin
      sym_valid <= 1'b1;
      sym_data <= {7'd0, slots[read_index]};
    end else if (sym_ready)
      sym_valid <= 1'b0;
  end

endmodule
