// Unit test of the symbol output: rounding, saturation, order and backpressure.
module symbol_out_tb;

  localparam LANES = 4;

  reg                  clk = 1'b0;
  reg                  reset = 1'b1;
  reg  [LANES-1:0]     dump_valid = '0;
  reg  [LANES-1:0]     dump_search = '0;
  reg  [LANES*20-1:0]  dump_i = '0;
  reg  [LANES*20-1:0]  dump_q = '0;
  reg  [LANES*24-1:0]  dump_tag = '0;
  wire [LANES-1:0]     take;
  wire                 sym_valid;
  reg                  sym_ready = 1'b0;
  wire [63:0]          sym_data;

  symbol_out #(.LANES(LANES)) dut (
    .clk(clk), .reset(reset), .test_enable(1'b0), .dump_valid(dump_valid), .dump_search(dump_search),
    .dump_i(dump_i), .dump_q(dump_q), .dump_tag(dump_tag), .dump_take_symbol(take),
    .sym_valid(sym_valid), .sym_ready(sym_ready), .sym_data(sym_data)
  );

  always #1 clk = ~clk;

  function automatic [15:0] expect_value(input [19:0] sum, input [3:0] shift);
    longint v;
    v = longint'($signed(sum));
    if (shift != 0) v = (v + (longint'(1) << (shift - 1))) >>> shift;
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return v[15:0];
  endfunction

  // EXPECTED BEATS
  typedef struct { longint born; int lane; bit [63:0] beat; } entry_t;
  entry_t outstanding[$];
  int     errors = 0;
  int     sent = 0;
  int     received = 0;
  longint cycle = 0;
  int     ready_percent = 100;

  always @(posedge clk) cycle <= cycle + 1;

  // LANE DUMP REGISTERS
  // A lane may dump when its register is free; a search dump is never taken here.
  reg [LANES-1:0] took = '0;

  always @(posedge clk) took <= took | (take & dump_valid);

  task automatic drive(int rate, bit corners);
    dump_valid = dump_valid & ~took;
    took = '0;
    for (int k = 0; k < LANES; k++) begin
      if (!dump_valid[k] && ($urandom_range(99) < rate)) begin
        bit [19:0] si, sq;
        bit [3:0]  sh;
        bit [11:0] chip;
        bit [7:0]  ctx;
        entry_t    e;
        si = corners ? (($urandom_range(1)) ? 20'h7FFFF : 20'h80000) : 20'($urandom);
        sq = corners ? 20'($urandom_range(3) - 2) : 20'($urandom);
        sh = 4'($urandom);
        chip = 12'($urandom);
        ctx = 8'($urandom);
        dump_valid[k] = 1'b1;
        dump_i[20*k +: 20] = si;
        dump_q[20*k +: 20] = sq;
        dump_tag[24*k +: 24] = {ctx, sh, chip};
        e.born = cycle;
        e.lane = k;
        e.beat = {7'd0, ctx, 5'(k), chip, expect_value(sq, sh), expect_value(si, sh)};
        outstanding.push_back(e);
        sent++;
      end
    end
  endtask

  // CHECK
  always @(posedge clk) begin
    if (!reset && sym_valid && sym_ready) begin
      int found;
      found = -1;
      foreach (outstanding[n])
        if (found < 0 && outstanding[n].lane == int'(sym_data[48:44])) found = n;
      if (found < 0) begin
        errors++;
        $display("ERROR beat %h from no dump", sym_data);
      end else begin
        if (outstanding[found].beat !== sym_data) begin
          errors++;
          if (errors < 10) $display("ERROR beat %h expected %h", sym_data, outstanding[found].beat);
        end
        for (int n = 0; n < found; n++)
          if (outstanding[n].born == outstanding[found].born) begin
            errors++;
            $display("ERROR lane %0d left ahead of lane %0d of the same cycle", outstanding[found].lane, outstanding[n].lane);
          end
        outstanding.delete(found);
      end
      received++;
    end
  end

  always @(negedge clk) sym_ready <= ($urandom_range(99) < ready_percent);

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;
    if (sym_valid !== 1'b0) begin errors++; $display("ERROR sym_valid after reset"); end
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk); #0.2;
      drive(n < 1000 ? 60 : 100, n % 3 == 0);
      if (n == 500) ready_percent = 30;
      if (n == 1500) ready_percent = 0;
      if (n == 1700) ready_percent = 100;
    end
    for (int n = 0; n < 200; n++) begin
      @(negedge clk); #0.2;
      drive(0, 0);
    end
    if (outstanding.size() != 0 || received != sent) begin
      errors++;
      $display("ERROR %0d sent, %0d received", sent, received);
    end
    $display("%0d symbols", received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
