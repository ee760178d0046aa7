// Unit test of the code generator against a chip-by-chip reference.
module code_gen_tb;

  localparam LANES = 4;

  reg                 clk = 1'b0;
  reg                 reset = 1'b1;
  reg                 hold = 1'b0;
  reg                 standard = 1'b0;
  reg                 load = 1'b0;
  reg  [113:0]        load_state = 114'd0;
  reg                 step = 1'b0;
  reg                 lane_load = 1'b0;
  reg                 lane_finger = 1'b1;
  reg  [LANES*16-1:0] lane_cfg = {LANES*16{1'b0}};
  wire [113:0]        state;
  wire [LANES*12-1:0] lane_code;

  code_gen #(.LANES(LANES)) dut (
    .clk(clk), .reset(reset), .test_enable(1'b0), .hold(hold), .standard(standard),
    .load(load), .load_state(load_state), .step(step), .state(state),
    .lane_load(lane_load), .lane_finger(lane_finger), .lane_cfg(lane_cfg), .lane_code(lane_code)
  );

  always #1 clk = ~clk;

  // REFERENCE
  reg [17:0] ref_x, ref_y, ref_init;
  reg [15:0] ref_frame;
  reg [14:0] ref_i, ref_q;
  reg [41:0] ref_long, ref_mask;
  integer    errors = 0;

  function [14:0] pn_next(input [14:0] s, input quadrature);
    reg f;
    begin
      f = quadrature ? (s[0]^s[3]^s[4]^s[5]^s[6]^s[10]^s[11]^s[12]) : (s[0]^s[5]^s[7]^s[8]^s[9]^s[13]);
      if (s == 15'h4000) pn_next = 15'h0000;
      else if (s == 15'h0000) pn_next = 15'h2000;
      else pn_next = {f, s[14:1]};
    end
  endfunction

  function [2:0] ref_chip(input dummy);
    reg zi, zq, lc;
    begin
      if (!standard) begin
        zi = ref_x[0] ^ ref_y[0];
        zq = ref_x[4]^ref_x[6]^ref_x[15]^ref_y[5]^ref_y[6]^ref_y[8]^ref_y[9]^ref_y[10]^ref_y[11]^ref_y[12]^ref_y[13]^ref_y[14]^ref_y[15];
        lc = 1'b0;
        if (ref_frame == 16'd38399) begin
          ref_x = ref_init; ref_y = 18'h3FFFF; ref_frame = 16'd0;
        end else begin
          ref_x = {ref_x[0]^ref_x[7], ref_x[17:1]};
          ref_y = {ref_y[0]^ref_y[5]^ref_y[7]^ref_y[10], ref_y[17:1]};
          ref_frame = ref_frame + 16'd1;
        end
      end else begin
        zi = ref_i[0]; zq = ref_q[0];
        lc = ^(ref_long & ref_mask);
        ref_i = pn_next(ref_i, 1'b0);
        ref_q = pn_next(ref_q, 1'b1);
        ref_long = {ref_long[0]^ref_long[1]^ref_long[2]^ref_long[3]^ref_long[5]^ref_long[6]^ref_long[7]^ref_long[10]
                    ^ref_long[16]^ref_long[17]^ref_long[18]^ref_long[19]^ref_long[21]^ref_long[22]^ref_long[25]
                    ^ref_long[26]^ref_long[27]^ref_long[31]^ref_long[33]^ref_long[35], ref_long[41:1]};
      end
      ref_chip = {lc, zq, zi};
    end
  endfunction

  function [8:0] key_of(input [8:0] k, input [3:0] m, input wcdma);
    reg [8:0] masked;
    integer b;
    begin
      masked = k & ((9'd1 << m) - 1);
      key_of = masked;
      if (wcdma) for (b = 0; b < 9; b = b + 1) key_of[b] = (b < m) ? masked[m - 1 - b] : 1'b0;
    end
  endfunction

  // EXPECTED CODES
  reg [LANES*12-1:0] expect_code [0:255];
  reg [113:0]       expect_state;
  integer           c, k, chip, checked;
  reg [2:0]         bits;
  reg [8:0]         key;
  reg               sign;

  task prepare(input std, input [113:0] start, input integer cycles);
    begin
      standard = std;
      load_state = start;
      ref_x = start[17:0]; ref_y = start[35:18]; ref_frame = start[51:36]; ref_init = start[69:52];
      ref_i = start[14:0]; ref_q = start[29:15]; ref_long = start[71:30]; ref_mask = start[113:72];
      for (c = 0; c < cycles; c = c + 1)
        for (chip = 0; chip < 4; chip = chip + 1) begin
          bits = ref_chip(1'b0);
          for (k = 0; k < LANES; k = k + 1) begin
            key = key_of(lane_cfg[16*k +: 9], lane_cfg[16*k+9 +: 4], !std);
            sign = lane_finger & (^((4*c + chip) & key) ^ (std & bits[2]));
            expect_code[c][12*k + chip] = bits[0] ^ sign;
            expect_code[c][12*k + 4 + chip] = ~(bits[1] ^ sign);
            expect_code[c][12*k + 8 + chip] = ~(bits[0] ^ bits[1]);
          end
        end
      if (!std) expect_state = {start[113:70], ref_init, ref_frame, ref_y, ref_x};
      else expect_state = {ref_mask, ref_long, ref_q, ref_i};
    end
  endtask

  // CHECKER
  reg writes = 1'b0;

  always @(negedge clk) begin
    #0.5;
    writes = !reset && dut.chips_valid && !hold && !lane_load;
  end

  always @(posedge clk) begin
    if (writes) begin
      #0.1;
      if (lane_code !== expect_code[checked]) begin
        errors = errors + 1;
        if (errors < 40) $display("ERROR t=%0t cycle %0d code %h expected %h", $time, checked, lane_code, expect_code[checked]);
      end
      checked = checked + 1;
    end
  end

  // DRIVER
  task run_case(input std, input [113:0] start, input integer cycles, input integer hold_rate);
    integer steps;
    begin
      prepare(std, start, cycles);
      checked = 0;
      @(negedge clk); load = 1'b1;
      @(negedge clk); load = 1'b0; lane_load = 1'b1; step = 1'b1;
      hold = 1'b0;
      steps = 0;
      while (steps < cycles) begin
        @(posedge clk);
        if (!hold) steps = steps + 1;
        @(negedge clk);
        lane_load = 1'b0;
        hold = (hold_rate != 0) && (($urandom % hold_rate) == 0);
        if (steps == cycles) step = 1'b0;
      end
      hold = 1'b0;
      repeat (3) @(negedge clk);
      if (checked != cycles) begin
        errors = errors + 1;
        $display("ERROR checked %0d of %0d", checked, cycles);
      end
      if (std ? (state !== expect_state) : (state[69:0] !== expect_state[69:0])) begin
        errors = errors + 1;
        $display("ERROR state %h expected %h", state, expect_state);
      end
    end
  endtask

  initial begin
    lane_cfg[0 +: 16]  = {3'd0, 4'd2, 9'd1};
    lane_cfg[16 +: 16] = {3'd0, 4'd6, 9'd37};
    lane_cfg[32 +: 16] = {3'd0, 4'd9, 9'd300};
    lane_cfg[48 +: 16] = {3'd0, 4'd4, 9'd21};
    repeat (3) @(negedge clk);
    reset = 1'b0;
    // WCDMA from a frame start, then across the frame end at each offset
    run_case(1'b0, {44'd0, 18'h00001, 16'd0, 18'h3FFFF, 18'h00001}, 128, 0);
    run_case(1'b0, {44'd0, 18'h00123, 16'd38396 - 16'd40, 18'h2ABCD, 18'h1F00F}, 64, 3);
    run_case(1'b0, {44'd0, 18'h00777, 16'd38397 - 16'd40, 18'h2ABCD, 18'h1F00F}, 64, 0);
    run_case(1'b0, {44'd0, 18'h00777, 16'd38398 - 16'd40, 18'h0BCD1, 18'h3F0F0}, 64, 4);
    run_case(1'b0, {44'd0, 18'h00777, 16'd38399 - 16'd40, 18'h1BCD1, 18'h0F0F0}, 64, 0);
    // 1x through the zero insertion at each offset, with long code
    run_case(1'b1, {42'h2AA_5555_AAAA, 42'h155_2345_6789, 15'h4000, 15'h0123}, 32, 0);
    run_case(1'b1, {42'h3FF_FFFF_FFFF, 42'h001_0000_0001, 15'h0000, 15'h4000}, 32, 2);
    run_case(1'b1, {42'h2AA_5555_AAAA, 42'h155_2345_6789, 15'h0001, 15'h0002}, 32, 0);
    run_case(1'b1, {42'h2AA_5555_AAAA, 42'h155_2345_6789, 15'h0004, 15'h0008}, 32, 0);
    run_case(1'b1, {42'h2AA_5555_AAAA, 42'h155_2345_6789, 15'h2000, 15'h1000}, 128, 3);
    lane_finger = 1'b0;
    run_case(1'b1, {42'h2AA_5555_AAAA, 42'h155_2345_6789, 15'h2000, 15'h1000}, 16, 0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
