`timescale 1ns/1ps

module host_tb #(
  parameter LANES = 16
);

  localparam [31:0] ID_VALUE = {16'h5241, 8'h01, LANES[7:0]};

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  always #0.508625 clk = ~clk;
  always #2 hclk = ~hclk;

  wire reset;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset     (reset)
  );

  // AHB MANAGER SIGNALS
  reg         hsel = 1'b0;
  reg  [15:0] haddr = 16'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'b010;
  reg  [31:0] hwdata = 32'd0;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  // CROSSING
  wire        bridge_req;
  wire [15:0] bridge_addr;
  wire        bridge_write;
  wire [31:0] bridge_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        core_error;
  wire        core_reset_flag;

  // ENGINE SIDE
  reg  [11:0]            write_pointer = 12'h5A5;
  reg                    engine_idle = 1'b1;
  reg                    report_busy = 1'b0;
  reg                    array_held = 1'b0;
  reg                    run_valid = 1'b0;
  reg  [7:0]             run_ctx = 8'd0;
  reg                    pre_valid = 1'b0;
  reg  [7:0]             pre_ctx = 8'd0;
  wire                   standard;
  wire [255:0]           ctx_enable;
  reg  [7:0]             tbl_a_ctx = 8'd0;
  wire [8:0]             tbl_a_data;
  reg  [7:0]             tbl_b_ctx = 8'd0;
  wire [8:0]             tbl_b_data;
  wire [8*LANES*16-1:0]  prof_lane;
  wire [8*13-1:0]        prof_search;
  wire [8*32-1:0]        prof_periods;
  wire [8*72-1:0]        prof_thresh;
  reg                    eng_lost_valid = 1'b0;
  reg  [7:0]             eng_lost_ctx = 8'd0;
  reg                    eng_disable_valid = 1'b0;
  reg  [7:0]             eng_disable_ctx = 8'd0;
  reg                    eng_lost_all = 1'b0;
  wire                   store_req;
  wire                   store_write;
  wire [7:0]             store_ctx;
  wire [127:0]           store_wdata;
  reg                    store_ack = 1'b0;
  reg  [127:0]           store_rdata = 128'd0;
  wire                   hyp_req;
  wire [9:0]             hyp_addr;
  reg                    hyp_ack = 1'b0;
  reg  [63:0]            hyp_rdata = 64'd0;

  ahb_bridge u_ahb_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_enable     (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (3'b000),
    .hprot           (4'b0011),
    .hmastlock       (1'b0),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .bridge_req      (bridge_req),
    .bridge_addr     (bridge_addr),
    .bridge_write    (bridge_write),
    .bridge_wdata    (bridge_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .core_reset_flag (core_reset_flag)
  );

  regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .bridge_req        (bridge_req),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_wdata      (bridge_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .core_error        (core_error),
    .core_reset_flag   (core_reset_flag),
    .write_pointer     (write_pointer),
    .engine_idle       (engine_idle),
    .report_busy       (report_busy),
    .array_held        (array_held),
    .run_valid         (run_valid),
    .run_ctx           (run_ctx),
    .pre_valid         (pre_valid),
    .pre_ctx           (pre_ctx),
    .standard          (standard),
    .ctx_enable        (ctx_enable),
    .tbl_a_ctx         (tbl_a_ctx),
    .tbl_a_data        (tbl_a_data),
    .tbl_b_ctx         (tbl_b_ctx),
    .tbl_b_data        (tbl_b_data),
    .prof_lane         (prof_lane),
    .prof_search       (prof_search),
    .prof_periods      (prof_periods),
    .prof_thresh       (prof_thresh),
    .eng_lost_valid    (eng_lost_valid),
    .eng_lost_ctx      (eng_lost_ctx),
    .eng_disable_valid (eng_disable_valid),
    .eng_disable_ctx   (eng_disable_ctx),
    .eng_lost_all      (eng_lost_all),
    .store_req         (store_req),
    .store_write       (store_write),
    .store_ctx         (store_ctx),
    .store_wdata       (store_wdata),
    .store_ack         (store_ack),
    .store_rdata       (store_rdata),
    .hyp_req           (hyp_req),
    .hyp_addr          (hyp_addr),
    .hyp_ack           (hyp_ack),
    .hyp_rdata         (hyp_rdata)
  );

  // CONTEXT STORE AND HYPOTHESIS STAND-INS
  reg [127:0] store_words [0:255];
  integer     store_delay = 3;
  integer     store_count = 0;
  integer     store_writes = 0;

  always @(posedge clk) begin
    store_ack <= 1'b0;
    hyp_ack <= 1'b0;
    if (reset) begin
      store_count <= 0;
    end else if (store_req && !store_ack) begin
      if (store_count >= store_delay) begin
        store_ack <= 1'b1;
        store_count <= 0;
        if (store_write) begin
          store_words[store_ctx] <= store_wdata;
          store_writes <= store_writes + 1;
        end else begin
          store_rdata <= store_words[store_ctx];
        end
      end else begin
        store_count <= store_count + 1;
      end
    end
    if (!reset && hyp_req && !hyp_ack) begin
      hyp_ack <= 1'b1;
      hyp_rdata <= {22'h2A5A5, hyp_addr, 22'h15A5A, hyp_addr};
    end
  end

  // CHECKS
  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // AHB MANAGER
  // Inputs change one nanosecond after the hclk edge, outputs are sampled
  // at the falling edge before the edge that completes a phase.
  task automatic address_phase(input bit write, input [15:0] addr, input [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  task automatic wait_ready(output bit resp, output [31:0] rdata);
    bit ready;
    ready = 1'b0;
    while (!ready) begin
      @(negedge hclk);
      ready = hreadyout;
      resp = hresp;
      rdata = hrdata;
      @(posedge hclk);
    end
    #1;
  endtask

  task automatic access(input bit write, input [15:0] addr, input [31:0] wdata, input [2:0] size,
                        output bit resp, output [31:0] rdata);
    bit        unused_resp;
    bit [31:0] unused_data;
    @(posedge hclk);
    #1;
    address_phase(write, addr, size);
    wait_ready(unused_resp, unused_data);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    wait_ready(resp, rdata);
  endtask

  task automatic write_ok(input [15:0] addr, input [31:0] data);
    bit        resp;
    bit [31:0] rdata;
    access(1'b1, addr, data, 3'b010, resp, rdata);
    check(!resp, $sformatf("write %h answered ERROR", addr));
  endtask

  task automatic write_error(input [15:0] addr, input [31:0] data);
    bit        resp;
    bit [31:0] rdata;
    access(1'b1, addr, data, 3'b010, resp, rdata);
    check(resp, $sformatf("write %h not answered ERROR", addr));
  endtask

  task automatic read_check(input [15:0] addr, input [31:0] expected);
    bit        resp;
    bit [31:0] rdata;
    access(1'b0, addr, 32'd0, 3'b010, resp, rdata);
    check(!resp, $sformatf("read %h answered ERROR", addr));
    check(rdata == expected, $sformatf("read %h gave %h, expected %h", addr, rdata, expected));
  endtask

  task automatic read_error(input [15:0] addr);
    bit        resp;
    bit [31:0] rdata;
    access(1'b0, addr, 32'd0, 3'b010, resp, rdata);
    check(resp, $sformatf("read %h not answered ERROR", addr));
  endtask

  task automatic core_reset_pulse(input integer cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // EVENTS AGAINST A RUNNING ACCESS
  // A core reset pulse reset_delay cycles after reset_cycles is set, and an engine
  // lost or disable in the cycle of the host's set or clear.
  integer reset_cycles = 0;
  integer reset_delay = 60;
  reg     inject_lost = 1'b0;
  reg     inject_disable = 1'b0;

  always begin
    wait (reset_cycles != 0);
    repeat (reset_delay) @(posedge clk);
    core_reset_pulse(reset_cycles);
    reset_cycles = 0;
  end

  always @(posedge u_regs.host_set) begin
    if (inject_lost) begin
      #0.1;
      eng_lost_valid = 1'b1;
      eng_lost_ctx = 8'd200;
      @(posedge clk);
      #0.1;
      eng_lost_valid = 1'b0;
      inject_lost = 1'b0;
    end
  end

  always @(posedge u_regs.host_clear) begin
    if (inject_disable) begin
      #0.1;
      eng_disable_valid = 1'b1;
      eng_disable_ctx = 8'd200;
      @(posedge clk);
      #0.1;
      eng_disable_valid = 1'b0;
      inject_disable = 1'b0;
    end
  end

  // TESTS
  bit        resp;
  bit        write_resp;
  bit [31:0] rdata;
  bit [31:0] value;
  bit [31:0] previous;
  integer    index;
  integer    refused_writes = 0;

  initial begin
    for (index = 0; index < 256; index = index + 1)
      store_words[index] = {4{index[31:0]}};

    repeat (4) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    #1;

    // IDENTITY AND STATUS
    read_check(16'h0000, ID_VALUE);
    read_check(16'h0008, 32'h0000_0001);
    read_check(16'h000C, 32'h0000_05A5);
    read_check(16'h1064, 32'h0101_0101);
    read_check(16'h0010, 32'h0000_0000);

    // LOCAL AND DECODED ERRORS
    access(1'b0, 16'h0000, 32'd0, 3'b001, resp, rdata);
    check(resp, "halfword read not answered ERROR");
    access(1'b1, 16'h0004, 32'd1, 3'b000, resp, rdata);
    check(resp, "byte write not answered ERROR");
    read_error(16'h0002);
    read_error(16'h0018);
    read_error(16'h1000 + 4 * LANES);
    read_error(16'h1074);
    read_error(16'h2000);
    write_error(16'h0000, 32'd0);
    write_error(16'h0008, 32'd0);
    write_error(16'h0068, 32'd0);
    read_check(16'h0004, 32'd0);

    // CONTROL
    write_ok(16'h0004, 32'hFFFF_FFFF);
    read_check(16'h0004, 32'd1);
    check(standard, "standard not set");
    engine_idle = 1'b0;
    write_error(16'h0004, 32'd0);
    engine_idle = 1'b1;
    write_ok(16'h0004, 32'd0);
    check(!standard, "standard not cleared");

    // CONTEXT TABLE
    write_ok(16'h0800 + 4 * 5, 32'h0000_02EF);
    read_check(16'h0800 + 4 * 5, 32'h0000_02EC);
    tbl_a_ctx = 8'd5;
    tbl_b_ctx = 8'd6;
    #1;
    check(tbl_a_data == 9'h0BB, $sformatf("port a gave %h", tbl_a_data));
    check(tbl_b_data == 9'h000, $sformatf("port b gave %h", tbl_b_data));
    write_ok(16'h0010, 32'd5);
    check(ctx_enable == (256'd1 << 5), $sformatf("context 5 not enabled alone: %h", ctx_enable));
    #1;
    check(tbl_a_data == 9'h1BB, $sformatf("port a with enable gave %h", tbl_a_data));
    read_check(16'h0120, 32'h0000_0020);
    read_check(16'h0800 + 4 * 5, 32'h0000_02ED);
    write_error(16'h0800 + 4 * 5, 32'd0);
    write_error(16'h0004, 32'd1);
    write_error(16'h1000, 32'h0000_0400);
    write_ok(16'h0014, 32'd5);
    check(ctx_enable == 256'd0, "context 5 not disabled");

    // BUSY FROM RUN AND PREFETCH
    run_valid = 1'b1;
    run_ctx = 8'd33;
    pre_valid = 1'b1;
    pre_ctx = 8'd40;
    read_check(16'h0104, 32'h0000_0102);
    read_check(16'h0100, 32'h0000_0000);
    read_check(16'h0800 + 4 * 33, 32'h0000_0400);
    write_error(16'h0800 + 4 * 33, 32'd0);
    write_error(16'h0800 + 4 * 40, 32'd0);
    write_ok(16'h0800 + 4 * 41, 32'd0);
    run_valid = 1'b0;
    pre_valid = 1'b0;

    // ENGINE LOST AND DISABLE
    write_ok(16'h0010, 32'd200);
    write_ok(16'h0010, 32'd201);
    write_ok(16'h0010, 32'd202);
    @(posedge clk);
    #0.1;
    eng_lost_valid = 1'b1;
    eng_lost_ctx = 8'd200;
    eng_disable_valid = 1'b1;
    eng_disable_ctx = 8'd201;
    @(posedge clk);
    #0.1;
    eng_lost_valid = 1'b0;
    eng_disable_valid = 1'b0;
    check(ctx_enable == (256'd1 << 202), "lost or disable did not clear the enable");
    read_check(16'h0140 + 4 * 6, 32'h0000_0100);
    write_ok(16'h0010, 32'd200);
    read_check(16'h0140 + 4 * 6, 32'h0000_0000);
    @(posedge clk);
    #0.1;
    eng_lost_all = 1'b1;
    @(posedge clk);
    #0.1;
    eng_lost_all = 1'b0;
    check(ctx_enable == 256'd0, "lost all left an enable");
    read_check(16'h0140 + 4 * 6, 32'h0000_0500);
    write_ok(16'h0800 + 4 * 202, 32'd0);
    read_check(16'h0140 + 4 * 6, 32'h0000_0100);

    // HOST SET AND ENGINE LOST IN ONE CYCLE
    inject_lost = 1'b1;
    write_ok(16'h0010, 32'd200);
    check(!inject_lost, "lost not injected with the set");
    check(ctx_enable[200], "engine lost beat the host set");
    read_check(16'h0800 + 4 * 200, 32'h0000_0001);
    inject_disable = 1'b1;
    write_ok(16'h0014, 32'd200);
    check(!inject_disable, "disable not injected with the clear");
    check(ctx_enable == 256'd0, "clear and disable left the enable");

    // PROFILES
    write_ok(16'h1000 + 16'h80 * 3 + 4 * 7, 32'hFFFF_D3A3);
    read_check(16'h1000 + 16'h80 * 3 + 4 * 7, 32'h0000_D3A3);
    check(prof_lane[(3 * LANES + 7) * 16 +: 16] == 16'hD3A3, "lane setting not on its port");
    write_error(16'h1000, 32'h0000_0200);
    write_error(16'h1000, 32'h0000_1400);
    write_error(16'h1000, 32'h0000_6400);
    write_ok(16'h1000, 32'h0000_1200);
    write_ok(16'h1000 + 4 * (LANES - 1), 32'h0000_0400);
    write_error(16'h1060 + 16'h80 * 2, 32'h0000_0018);
    write_ok(16'h1060 + 16'h80 * 2, 32'hFFFF_FFF7);
    read_check(16'h1060 + 16'h80 * 2, 32'h0000_1FF7);
    check(prof_search[2 * 13 +: 13] == 13'h1FF7, "search setting not on its port");
    write_error(16'h1064 + 16'h80 * 7, 32'h0100_0101);
    write_ok(16'h1064 + 16'h80 * 7, 32'h0403_0201);
    read_check(16'h1064 + 16'h80 * 7, 32'h0403_0201);
    check(prof_periods[7 * 32 +: 32] == 32'h0403_0201, "periods not on their port");
    write_ok(16'h1070 + 16'h80 * 4, 32'hAB12_3456);
    write_ok(16'h1068 + 16'h80 * 4, 32'h0000_0777);
    read_check(16'h1070 + 16'h80 * 4, 32'h0012_3456);
    read_check(16'h106C + 16'h80 * 4, 32'h0000_0000);
    check(prof_thresh[(4 * 3 + 2) * 24 +: 24] == 24'h123456, "threshold not on its port");
    check(prof_thresh[(4 * 3 + 0) * 24 +: 24] == 24'h000777, "threshold 0 not on its port");
    engine_idle = 1'b0;
    write_error(16'h1064, 32'h0101_0101);
    engine_idle = 1'b1;

    // CONTEXT WORDS
    write_ok(16'h0040, 32'h0000_0107);
    read_check(16'h0040, 32'h0000_0007);
    write_ok(16'h0044, 32'h1111_1111);
    write_ok(16'h0048, 32'h2222_2222);
    write_ok(16'h004C, 32'h3333_3333);
    write_ok(16'h0050, 32'h4444_4444);
    check(store_words[7] == 128'h4444_4444_3333_3333_2222_2222_1111_1111, "commit not in the store");
    read_check(16'h0048, 32'd0);
    store_words[7][63:32] = 32'h5555_5555;
    read_check(16'h0044, 32'h1111_1111);
    read_check(16'h0048, 32'h5555_5555);
    read_check(16'h0050, 32'h4444_4444);
    write_ok(16'h0010, 32'd7);
    index = store_writes;
    write_error(16'h0050, 32'h9999_9999);
    check(store_writes == index, "refused commit reached the store");
    write_ok(16'h0014, 32'd7);
    pre_valid = 1'b1;
    pre_ctx = 8'd7;
    write_error(16'h0050, 32'h9999_9999);
    pre_valid = 1'b0;
    write_ok(16'h0050, 32'h8888_8888);
    check(store_words[7] == 128'h8888_8888_3333_3333_2222_2222_1111_1111, "second commit wrong");

    // HYPOTHESIS WORDS
    write_ok(16'h0060, 32'hFFFF_F2C3);
    read_check(16'h0060, 32'h0000_02C3);
    read_check(16'h0068, 32'd0);
    read_check(16'h0064, {22'h15A5A, 10'h2C3});
    read_check(16'h0068, {22'h2A5A5, 10'h2C3});

    // PIPELINED TRANSFERS
    address_phase(1'b1, 16'h0040, 3'b010);
    wait_ready(resp, rdata);
    address_phase(1'b0, 16'h0040, 3'b010);
    hwdata = 32'h0000_0033;
    wait_ready(resp, rdata);
    check(!resp, "pipelined write answered ERROR");
    hsel = 1'b0;
    htrans = 2'b00;
    wait_ready(resp, rdata);
    check(!resp && rdata == 32'h33, $sformatf("pipelined read gave %h", rdata));

    // SHORT CORE RESET DURING AN ACCESS
    // One-cycle resets at four phases against hclk
    for (index = 0; index < 4; index = index + 1) begin
      write_ok(16'h0004, 32'd1);
      store_delay = 400;
      reset_delay = 60 + index;
      reset_cycles = 1;
      access(1'b0, 16'h0044, 32'd0, 3'b010, resp, rdata);
      check(resp, $sformatf("access across a short core reset (phase %0d) not answered ERROR", index));
      check(reset_cycles == 0, "short core reset not applied");
      store_delay = 3;
      check(!standard, "core reset left the standard");
      repeat (8) @(posedge hclk);
      #1;
      read_check(16'h0004, 32'd0);
    end
    reset_delay = 60;

    // LONG CORE RESET DURING AN ACCESS
    store_delay = 400;
    reset_cycles = 200;
    access(1'b0, 16'h0044, 32'd0, 3'b010, resp, rdata);
    check(resp, "access across a long core reset not answered ERROR");
    wait (reset_cycles == 0);
    store_delay = 3;

    // ACCESS RIGHT AFTER A CORE RESET
    @(posedge hclk);
    #1;
    rst_n = 1'b0;
    repeat (20) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    read_error(16'h0000);

    // ACCESS EIGHT HCLK CYCLES AFTER A CORE RESET
    // The address phase is sampled at the eighth hclk edge after the rise.
    rst_n = 1'b0;
    repeat (20) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    #1;
    read_check(16'h0000, ID_VALUE);

    // FABRIC RESET DURING AN ACCESS
    write_ok(16'h0004, 32'd1);
    store_delay = 300;
    address_phase(1'b0, 16'h0044, 3'b010);
    wait_ready(resp, rdata);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (30) @(posedge hclk);
    #1;
    hresetn = 1'b0;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    read_check(16'h0004, 32'd1);
    store_delay = 3;
    read_check(16'h0004, 32'd1);
    check(standard, "fabric reset changed the core");

    // FABRIC RESET ALONE, THEN AN ACCESS IN ITS FIRST CYCLE
    write_ok(16'h0040, 32'h0000_0021);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    read_check(16'h0040, 32'h0000_0021);

    // CORE RESET ALONE KEEPS THE BRIDGE
    write_ok(16'h0040, 32'h0000_0022);
    core_reset_pulse(50);
    repeat (10) @(posedge hclk);
    #1;
    read_check(16'h0040, 32'h0000_0000);
    read_check(16'h0000, ID_VALUE);

    // CORE RESETS AT RANDOM POINTS OF A WRITE
    // A write answered ERROR must leave no trace after the reset, and one
    // answered OKAY is either kept or cleared by the reset that followed it.
    for (index = 0; index < 60; index = index + 1) begin
      value = 32'h80 | ($urandom % 32'h7F);
      reset_delay = $urandom % 48;
      reset_cycles = 1 + ($urandom % 4);
      access(1'b1, 16'h0040, value, 3'b010, resp, rdata);
      wait (reset_cycles == 0);
      repeat (12) @(posedge hclk);
      #1;
      access(1'b0, 16'h0040, 32'd0, 3'b010, write_resp, rdata);
      check(!write_resp, "read after a random core reset answered ERROR");
      if (resp)
        check(rdata == 32'd0, $sformatf("write answered ERROR left %h", rdata));
      else
        check(rdata == 32'd0 || rdata == value, $sformatf("write answered OKAY read back as %h", rdata));
      if (resp)
        refused_writes = refused_writes + 1;
    end
    $display("%0d of 60 writes across a core reset answered ERROR", refused_writes);
    check(refused_writes > 0 && refused_writes < 60, "writes across core resets not mixed");
    reset_delay = 60;

    // FABRIC RESETS AT RANDOM POINTS OF A WRITE
    // The abandoned write may or may not land, but it lands before the next
    // access is served or never.
    write_ok(16'h0040, 32'h0000_0011);
    for (index = 0; index < 40; index = index + 1) begin
      previous = (index == 0) ? 32'h11 : rdata;
      value = 32'h80 | ($urandom % 32'h7F);
      @(posedge hclk);
      #1;
      address_phase(1'b1, 16'h0040, 3'b010);
      wait_ready(resp, rdata);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = value;
      repeat ($urandom % 14) @(posedge hclk);
      #1;
      hresetn = 1'b0;
      repeat (1 + ($urandom % 2)) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      access(1'b0, 16'h0040, 32'd0, 3'b010, resp, rdata);
      check(!resp, "first read after a fabric reset answered ERROR");
      check(rdata == previous || rdata == value, $sformatf("read after a fabric reset gave %h", rdata));
      read_check(16'h0040, rdata);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
