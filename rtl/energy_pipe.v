// Energy update pipeline of one hypothesis bank.
module energy_pipe #(
  parameter INPUTS = 16,
  parameter BANK   = 0
) (
  input                  clk,
  input                  reset,
  input                  test_enable,
  input                  phase,            // 0 in read slots, 1 in write slots
  input                  hold,
  input                  partials_ready,
  input  [INPUTS-1:0]    dump_valid,
  input  [INPUTS-1:0]    dump_search,
  input  [INPUTS*20-1:0] dump_i,
  input  [INPUTS*20-1:0] dump_q,
  input  [INPUTS*20-1:0] dump_tag,         // tag bits 19:0
  input  [INPUTS*40-1:0] partials,         // stored {Q, I} per input
  output [INPUTS-1:0]    take,
  input  [255:0]         marks,            // this bank's drop marks by word
  input  [8*72-1:0]      prof_thresh,
  input  [23:0]          read_energy,
  output                 mem_read,
  output                 mem_write,
  output [7:0]           mem_addr,
  output [63:0]          mem_wdata,
  output                 mark_write,
  output [7:0]           mark_word,
  output                 mark_value,
  output                 busy
);

  localparam [1:0] BANK_INDEX = BANK;

  integer k;

  // CHOOSE
  // Dumps are chosen in write slots only, so that every read of this bank
  // falls in a read slot and every write three cycles later in a write slot.
  reg  [INPUTS-1:0] eligible;
  wire [INPUTS-1:0] lowest;
  wire              choose;

  always @* begin
    for (k = 0; k < INPUTS; k = k + 1)
      eligible[k] = dump_valid[k] & dump_search[k]
                  & (dump_tag[k*20 +: 2] == BANK_INDEX)
                  & (~dump_tag[k*20 + 10] | partials_ready);
  end

  assign lowest = eligible & (~eligible + 1'b1);
  assign choose = phase & ~hold & (|eligible);

  reg [INPUTS-1:0] take_inputs;
  reg              take_valid;
  wire             take_clk;

  clock_gate u_gate_take (
    .clk         (clk),
    .enable      (choose | take_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always @(posedge take_clk) begin
    if (reset)
      take_inputs <= {INPUTS{1'b0}};
    else if (choose)
      take_inputs <= lowest;
    else
      take_inputs <= {INPUTS{1'b0}};
  end

  always @(posedge clk) begin
    if (reset)
      take_valid <= 1'b0;
    else
      take_valid <= choose;
  end

  assign take = take_inputs;

  // TAKE AND STORED PARTIAL SUMS
  reg [19:0] pick_i;
  reg [19:0] pick_q;
  reg [17:0] pick_tag;
  reg [39:0] stored;

  always @* begin
    pick_i = 20'd0;
    pick_q = 20'd0;
    pick_tag = 18'd0;
    stored = 40'd0;
    for (k = 0; k < INPUTS; k = k + 1) begin
      pick_i = pick_i | ({20{take_inputs[k]}} & dump_i[k*20 +: 20]);
      pick_q = pick_q | ({20{take_inputs[k]}} & dump_q[k*20 +: 20]);
      pick_tag = pick_tag | ({18{take_inputs[k]}} & dump_tag[k*20 + 2 +: 18]);
      stored = stored | ({40{take_inputs[k]}} & partials[k*40 +: 40]);
    end
  end

  wire [20:0] total_i = {pick_i[19], pick_i} + {stored[19], stored[19:0]};
  wire [20:0] total_q = {pick_q[19], pick_q} + {stored[39], stored[39:20]};
  reg  [19:0] sum_i;
  reg  [19:0] sum_q;

  always @* begin
    if (!pick_tag[8])
      sum_i = pick_i;
    else if (total_i[20] != total_i[19])
      sum_i = {total_i[20], {19{~total_i[20]}}};
    else
      sum_i = total_i[19:0];
    if (!pick_tag[8])
      sum_q = pick_q;
    else if (total_q[20] != total_q[19])
      sum_q = {total_q[20], {19{~total_q[20]}}};
    else
      sum_q = total_q[19:0];
  end

  reg        s1_valid;
  reg [19:0] s1_i;
  reg [19:0] s1_q;
  reg [7:0]  s1_word;
  reg        s1_complete;
  reg        s1_load;
  reg        s1_screen;
  reg        s1_marks;
  reg [1:0]  s1_dwell;
  reg [2:0]  s1_profile;
  wire       s1_clk;

  clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (take_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_i <= sum_i;
    s1_q <= sum_q;
    s1_word <= pick_tag[7:0];
    s1_complete <= pick_tag[9];
    s1_load <= pick_tag[10];
    s1_screen <= pick_tag[11];
    s1_marks <= pick_tag[12];
    s1_dwell <= pick_tag[14:13];
    s1_profile <= pick_tag[17:15];
  end

  // SQUARES
  wire signed [11:0] top_i = s1_i[19:8];
  wire signed [11:0] top_q = s1_q[19:8];
  wire signed [23:0] product_i = top_i * top_i;
  wire signed [23:0] product_q = top_q * top_q;

  reg        s2_valid;
  reg [23:0] s2_square_i;
  reg [23:0] s2_square_q;
  reg [19:0] s2_i;
  reg [19:0] s2_q;
  reg [7:0]  s2_word;
  reg        s2_complete;
  reg        s2_load;
  reg        s2_screen;
  reg        s2_marks;
  reg [1:0]  s2_dwell;
  reg [2:0]  s2_profile;
  wire       s2_clk;

  clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_square_i <= product_i;
    s2_square_q <= product_q;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_word <= s1_word;
    s2_complete <= s1_complete;
    s2_load <= s1_load;
    s2_screen <= s1_screen;
    s2_marks <= s1_marks;
    s2_dwell <= s1_dwell;
    s2_profile <= s1_profile;
  end

  // READ
  // The update one slot ahead writes its word after this read, so its sum
  // is taken from the sum register instead of the read data.
  wire [23:0] square = s2_complete ? (s2_square_i + s2_square_q) : 24'd0;

  reg        s4_write;
  reg [7:0]  s4_word;

  reg        s3_valid;
  reg [23:0] s3_square;
  reg [19:0] s3_i;
  reg [19:0] s3_q;
  reg [7:0]  s3_word;
  reg        s3_load;
  reg        s3_screen;
  reg        s3_marks;
  reg [1:0]  s3_dwell;
  reg [2:0]  s3_profile;
  reg        s3_forward;
  wire       s3_clk;

  clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_square <= square;
    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_word <= s2_word;
    s3_load <= s2_load;
    s3_screen <= s2_screen;
    s3_marks <= s2_marks;
    s3_dwell <= s2_dwell;
    s3_profile <= s2_profile;
    s3_forward <= s4_write & (s4_word == s2_word);
  end

  // ACCUMULATE
  reg  [63:0] sum_word;
  wire [23:0] previous = s3_load ? 24'd0 : (s3_forward ? sum_word[23:0] : read_energy);
  wire [24:0] energy_total = {1'b0, previous} + {1'b0, s3_square};
  wire [23:0] energy = energy_total[24] ? 24'hFFFFFF : energy_total[23:0];
  wire        dropped = s3_marks & marks[s3_word];

  reg [23:0] threshold;
  integer    p;
  integer    d;

  always @* begin
    threshold = 24'd0;
    for (p = 0; p < 8; p = p + 1)
      for (d = 0; d < 3; d = d + 1)
        if (s3_profile == p[2:0] && s3_dwell == d[1:0])
          threshold = prof_thresh[(p*3 + d)*24 +: 24];
  end

  reg        s4_screen;
  reg        s4_load;
  reg [23:0] s4_threshold;
  wire       s4_clk;

  clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always @(posedge s4_clk) begin
    sum_word <= {s3_q, s3_i, energy};
    s4_word <= s3_word;
    s4_screen <= s3_screen;
    s4_load <= s3_load;
    s4_threshold <= threshold;
  end

  // SCREEN
  assign mark_write = s4_write & (s4_screen | s4_load);
  assign mark_word = s4_word;
  assign mark_value = s4_screen & (sum_word[23:0] < s4_threshold);

  reg       s5_write;
  reg [7:0] s5_word;
  wire      s5_clk;

  clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (s4_write | reset),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always @(posedge s5_clk) begin
    s5_word <= s4_word;
  end

  // STAGE VALIDS
  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_write <= 1'b0;
      s5_write <= 1'b0;
    end else begin
      s1_valid <= take_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_write <= s3_valid & ~dropped;
      s5_write <= s4_write;
    end
  end

  // WRITE
  assign mem_read = s2_valid;
  assign mem_write = s5_write;
  assign mem_addr = s5_write ? s5_word : s2_word;
  assign mem_wdata = sum_word;

  assign busy = take_valid | s1_valid | s2_valid | s3_valid | s4_write | s5_write;

  // CHECKS
  always @(posedge clk) begin
    if (!reset && s2_valid)
      assert (!phase) else $error("energy_pipe: read outside a read slot");
  end

endmodule
