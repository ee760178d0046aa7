// Unit testbench of the energy accumulation and the report engine.
`timescale 1ns/1ps

module energy_tb #(
  parameter LANES = 16
);

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg reset = 1'b1;

  always #0.5 clk = ~clk;

  // DUT
  reg  [LANES-1:0]    dump_valid = '0;
  reg  [LANES*20-1:0] dump_i = '0;
  reg  [LANES*20-1:0] dump_q = '0;
  reg  [LANES*24-1:0] dump_tag = '0;
  wire [LANES-1:0]    dump_take;
  reg                 early_req = 1'b0;
  reg  [9:0]          early_h0 = '0;
  wire [1023:0]       drop_map;
  reg  [8*72-1:0]     prof_thresh = '0;
  wire                energy_idle;
  wire                sort_req;
  wire [9:0]          sort_h;
  wire                sort_ack;
  wire [23:0]         sort_data;
  wire                sort_dropped;
  reg                 hyp_req = 1'b0;
  reg  [9:0]          hyp_addr = '0;
  wire                hyp_ack;
  wire [63:0]         hyp_rdata;
  reg                 rpt_req = 1'b0;
  reg  [7:0]          rpt_ctx = '0;
  reg  [9:0]          rpt_h0 = '0;
  reg  [10:0]         rpt_count = '0;
  wire                report_busy;
  wire                rpt_valid;
  reg                 rpt_ready = 1'b0;
  wire [63:0]         rpt_data;

  energy_acc #(.LANES(LANES)) u_energy_acc (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .dump_valid       (dump_valid),
    .dump_search      ({LANES{1'b1}}),
    .dump_i           (dump_i),
    .dump_q           (dump_q),
    .dump_tag         (dump_tag),
    .dump_take_energy (dump_take),
    .early_req        (early_req),
    .early_h0         (early_h0),
    .drop_map         (drop_map),
    .prof_thresh      (prof_thresh),
    .energy_idle      (energy_idle),
    .sort_rd_req      (sort_req),
    .sort_rd_h        (sort_h),
    .sort_rd_ack      (sort_ack),
    .sort_rd_data     (sort_data),
    .sort_rd_dropped  (sort_dropped),
    .hyp_req          (hyp_req),
    .hyp_addr         (hyp_addr),
    .hyp_ack          (hyp_ack),
    .hyp_rdata        (hyp_rdata)
  );

  peak_sorter u_peak_sorter (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .rpt_req         (rpt_req),
    .rpt_ctx         (rpt_ctx),
    .rpt_h0          (rpt_h0),
    .rpt_count       (rpt_count),
    .report_busy     (report_busy),
    .energy_idle     (energy_idle),
    .sort_rd_req     (sort_req),
    .sort_rd_h       (sort_h),
    .sort_rd_ack     (sort_ack),
    .sort_rd_data    (sort_data),
    .sort_rd_dropped (sort_dropped),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data)
  );

  // REFERENCE MODEL
  int errors = 0;
  int energy_ref [0:1023];
  int part_i_ref [0:1023];
  int part_q_ref [0:1023];
  bit drop_ref [0:1023];
  bit used [0:1023];
  int stored_i [0:LANES-1];
  int stored_q [0:LANES-1];

  function automatic int sat20(input int value);
    if (value > 524287)
      return 524287;
    if (value < -524288)
      return -524288;
    return value;
  endfunction

  function automatic int threshold(input int profile, input int dwell);
    return int'(prof_thresh[(profile*3 + dwell)*24 +: 24]);
  endfunction

  function automatic void apply(input int lane, input int i, input int q, input logic [23:0] tag);
    int h;
    int top_i;
    int top_q;
    int sum;
    h = int'(tag[9:0]);
    used[h] = 1'b1;
    if (tag[14] && drop_ref[h])
      return;
    if (tag[10]) begin
      i = sat20(i + stored_i[lane]);
      q = sat20(q + stored_q[lane]);
    end
    if (tag[11]) begin
      top_i = i >>> 8;
      top_q = q >>> 8;
      sum = top_i*top_i + top_q*top_q;
      if (tag[12])
        energy_ref[h] = sum;
      else
        energy_ref[h] = (energy_ref[h] + sum > 24'hFFFFFF) ? 24'hFFFFFF : energy_ref[h] + sum;
    end else if (tag[12]) begin
      energy_ref[h] = 0;
    end
    part_i_ref[h] = i;
    part_q_ref[h] = q;
    if (tag[13])
      drop_ref[h] = energy_ref[h] < threshold(int'(tag[19:17]), int'(tag[16:15]));
    else if (tag[12])
      drop_ref[h] = 1'b0;
  endfunction

  // LANE DUMP REGISTERS
  typedef struct packed {
    logic [19:0] i;
    logic [19:0] q;
    logic [23:0] tag;
  } dump_t;

  // Each lane keeps a list of dumps to come, as head and tail of a ring.
  dump_t lane_list [0:LANES-1][0:1023];
  int    lane_head [0:LANES-1];
  int    lane_tail [0:LANES-1];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_head[k] = 0;
      lane_tail[k] = 0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (reset) begin
        dump_valid[k] <= 1'b0;
      end else if (!dump_valid[k] || dump_take[k]) begin
        if (lane_head[k] != lane_tail[k]) begin
          dump_valid[k] <= 1'b1;
          dump_i[k*20 +: 20] <= lane_list[k][lane_head[k] % 1024].i;
          dump_q[k*20 +: 20] <= lane_list[k][lane_head[k] % 1024].q;
          dump_tag[k*24 +: 24] <= lane_list[k][lane_head[k] % 1024].tag;
          lane_head[k] <= lane_head[k] + 1;
        end else begin
          dump_valid[k] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [23:0] make_tag(input int h, input bit add, input bit complete, input bit load,
                                           input bit screen, input bit marks, input int dwell, input int profile);
    return {4'd0, profile[2:0], dwell[1:0], marks, screen, load, complete, add, h[9:0]};
  endfunction

  // Late dumps reach the lanes three cycles after the next report request,
  // as the lanes' last dumps of a window do.
  dump_t late_entries [$];
  int    late_lanes [$];
  bit    late = 1'b0;

  function automatic void enter(input int lane, input dump_t entry);
    lane_list[lane][lane_tail[lane] % 1024] = entry;
    lane_tail[lane] = lane_tail[lane] + 1;
  endfunction

  function automatic void push(input int lane, input int i, input int q, input logic [23:0] tag);
    dump_t entry;
    entry.i = i[19:0];
    entry.q = q[19:0];
    entry.tag = tag;
    if (late) begin
      late_entries.push_back(entry);
      late_lanes.push_back(lane);
    end else
      enter(lane, entry);
    apply(lane, i, q, tag);
  endfunction

  function automatic int random_sum();
    return $signed($urandom_range(0, 1048575)) - 524288;
  endfunction

  function automatic bit queues_empty();
    for (int k = 0; k < LANES; k++)
      if (lane_head[k] != lane_tail[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle();
    do
      @(negedge clk);
    while (!queues_empty() || !energy_idle);
  endtask

  // Stored partial sums are the reference's words when the request is made,
  // because the engine reads them only after every earlier dump is written.
  task automatic early(input int h0);
    @(negedge clk);
    early_req = 1'b1;
    early_h0 = h0[9:0];
    for (int k = 0; k < LANES; k++) begin
      stored_i[k] = part_i_ref[h0 + k];
      stored_q[k] = part_q_ref[h0 + k];
    end
    @(negedge clk);
    early_req = 1'b0;
    wait_idle();
  endtask

  // HOST READS
  task automatic host_read(input int h, output logic [63:0] word);
    @(negedge clk);
    hyp_req = 1'b1;
    hyp_addr = h[9:0];
    do
      @(negedge clk);
    while (!hyp_ack);
    word = hyp_rdata;
    hyp_req = 1'b0;
  endtask

  task automatic check_words();
    logic [63:0] word;
    for (int h = 0; h < 1024; h++) begin
      if (used[h]) begin
        host_read(h, word);
        if (word[23:0] != energy_ref[h][23:0] || word[43:24] != part_i_ref[h][19:0]
            || word[63:44] != part_q_ref[h][19:0]) begin
          $display("ERROR word %0d: %h, expected energy %h I %h Q %h", h, word, energy_ref[h][23:0],
                   part_i_ref[h][19:0], part_q_ref[h][19:0]);
          errors++;
        end
      end
      if (drop_map[h] != drop_ref[h]) begin
        $display("ERROR drop mark %0d: %b, expected %b", h, drop_map[h], drop_ref[h]);
        errors++;
      end
    end
  endtask

  // REPORT COLLECTION
  logic [63:0] beats [$];
  logic [63:0] held_beat;
  bit          held = 1'b0;
  bit          backpressure = 1'b0;

  always @(negedge clk) begin
    if (held && (!rpt_valid || rpt_data != held_beat)) begin
      $display("ERROR report beat changed while waiting");
      errors++;
    end
    rpt_ready = backpressure ? $urandom_range(0, 2) == 0 : 1'b1;
    if (rpt_valid && rpt_ready)
      beats.push_back(rpt_data);
    held = rpt_valid && !rpt_ready;
    held_beat = rpt_data;
  end

  // Requests the report right after the window's last dumps, so that the
  // engine has to wait for them.
  task automatic report(input int ctx, input int h0, input int count);
    int offsets [$];
    int expected;
    int busy_cycles;
    for (int o = 0; o < count; o++)
      if (!drop_ref[h0 + o])
        offsets.push_back(o);
    for (int a = 1; a < offsets.size(); a++)
      for (int c = a; c > 0 && energy_ref[h0 + offsets[c]] > energy_ref[h0 + offsets[c - 1]]; c--) begin
        int swap;
        swap = offsets[c];
        offsets[c] = offsets[c - 1];
        offsets[c - 1] = swap;
      end
    expected = offsets.size() > 8 ? 8 : offsets.size();
    beats.delete();
    @(negedge clk);
    rpt_req = 1'b1;
    rpt_ctx = ctx[7:0];
    rpt_h0 = h0[9:0];
    rpt_count = count[10:0];
    #0.1;
    if (!report_busy) begin
      $display("ERROR report busy low with the request");
      errors++;
    end
    @(negedge clk);
    rpt_req = 1'b0;
    repeat (2) @(negedge clk);
    while (late_entries.size() > 0)
      enter(late_lanes.pop_front(), late_entries.pop_front());
    busy_cycles = 0;
    while (report_busy && busy_cycles < 20000) begin
      @(negedge clk);
      busy_cycles++;
    end
    repeat (4) @(negedge clk);
    if (beats.size() != expected) begin
      $display("ERROR report of window %0d: %0d beats, expected %0d", h0, beats.size(), expected);
      errors++;
    end else begin
      for (int r = 0; r < expected; r++) begin
        logic [63:0] want;
        want = {18'd0, ctx[7:0], r == expected - 1, r[2:0], offsets[r][9:0], energy_ref[h0 + offsets[r]][23:0]};
        if (beats[r] != want) begin
          $display("ERROR report beat %0d: %h, expected %h", r, beats[r], want);
          errors++;
        end
      end
    end
  endtask

  // DIRECTED AND RANDOM SEQUENCES
  int forwards = 0;
  int discards = 0;

  always @(posedge clk) begin
    if (u_energy_acc.gen_pipe[3].u_pipe.s3_valid && u_energy_acc.gen_pipe[3].u_pipe.s3_forward)
      forwards++;
    if (u_energy_acc.gen_pipe[1].u_pipe.s3_valid && u_energy_acc.gen_pipe[1].u_pipe.dropped)
      discards++;
  end

  task automatic load_window(input int h0, input int dwell_screen, input int values []);
    for (int k = 0; k < LANES; k++)
      push(k, values[k] << 8, 0, make_tag(h0 + k, 0, 1, 1, dwell_screen, 0, 0, 2));
  endtask

  initial begin
    int values [];
    values = new[LANES];
    for (int p = 0; p < 8; p++)
      for (int d = 0; d < 3; d++)
        prof_thresh[(p*3 + d)*24 +: 24] = 24'(p*100000 + d*1000 + 5000);
    prof_thresh[(2*3 + 0)*24 +: 24] = 24'd400;
    prof_thresh[(2*3 + 1)*24 +: 24] = 24'd250000;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // Loads, then adds of full-scale sums until the energy saturates.
    for (int k = 0; k < LANES; k++)
      push(k, random_sum(), random_sum(), make_tag(k, 0, 1, 1, 0, 0, 0, 0));
    for (int n = 0; n < 6; n++)
      push(3, 524287, -524288, make_tag(3, 0, 1, 0, 0, 0, 0, 0));
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < LANES; k++)
        push(k, random_sum(), random_sum(), make_tag(k, 0, 1, 0, 0, 0, 0, 1));
    wait_idle();
    check_words();
    if (forwards == 0) begin
      $display("ERROR no forwarded update seen");
      errors++;
    end

    // Split periods: store, read early, add with 20-bit saturation.
    for (int k = 0; k < LANES; k++)
      push(k, k == 5 ? 524000 : random_sum(), k == 6 ? -524000 : random_sum(),
           make_tag(2*LANES + k, 0, 0, 1, 0, 0, 0, 0));
    early(2*LANES);
    for (int k = 0; k < LANES; k++)
      push(k, k == 5 ? 9000 : random_sum(), k == 6 ? -9000 : random_sum(), make_tag(2*LANES + k, 1, 1, 1, 0, 0, 0, 0));
    for (int k = 0; k < LANES; k++)
      push(k, random_sum(), random_sum(), make_tag(2*LANES + k, 0, 0, 0, 0, 0, 1, 0));
    early(2*LANES);
    for (int k = 0; k < LANES; k++)
      push(k, random_sum(), random_sum(), make_tag(2*LANES + k, 1, 1, 0, 0, 0, 1, 0));
    wait_idle();
    check_words();

    // Screen at the end of dwell 0, then dwell 1 with its marks.
    for (int k = 0; k < LANES; k++)
      values[k] = (k % 3 == 0) ? 10 : ((k % 3 == 1) ? 20 : 30);
    load_window(4*LANES, 1, values);
    for (int k = 0; k < LANES; k++)
      push(k, (k % 2 == 1 ? 400 : 300) << 8, 300 << 8, make_tag(4*LANES + k, 0, 1, 0, 1, 1, 1, 2));
    for (int k = 0; k < LANES; k++)
      push(k, 100 << 8, 0, make_tag(4*LANES + k, 0, 1, 0, 0, 1, 2, 2));
    wait_idle();
    check_words();
    if (discards == 0) begin
      $display("ERROR no discarded dump seen");
      errors++;
    end

    // Reports: ties with more than eight survivors, fewer than eight, none.
    for (int k = 0; k < LANES; k++)
      values[k] = (k == 7) ? 50 : (k % 5);
    load_window(9*LANES, 0, values);
    wait_idle();
    for (int k = 0; k < LANES; k++)
      values[k] = (k % 4 == 1) ? 50 : 20 + k;
    late = 1'b1;
    load_window(8*LANES, 0, values);
    late = 1'b0;
    backpressure = 1'b1;
    report(9, 8*LANES, 2*LANES);
    backpressure = 1'b0;
    report(10, 4*LANES, LANES);
    for (int k = 0; k < LANES; k++)
      values[k] = (k == 2 || k == 11) ? 30 : 5;
    load_window(10*LANES, 1, values);
    report(11, 10*LANES, LANES);
    for (int k = 0; k < LANES; k++)
      values[k] = 3;
    load_window(11*LANES, 1, values);
    report(12, 11*LANES, LANES);

    // Random visits, with host reads meeting the updates.
    for (int h = 12*LANES; h < 44*LANES; h++)
      push(h % LANES, random_sum(), random_sum(), make_tag(h, 0, 1, 1, 0, 0, 0, 0));
    for (int visit = 0; visit < 60; visit++) begin
      int h0;
      int kind;
      int profile;
      h0 = LANES * $urandom_range(12, 40);
      kind = $urandom_range(0, 3);
      profile = $urandom_range(0, 7);
      if (kind == 0) begin
        for (int k = 0; k < LANES; k++)
          push(k, random_sum(), random_sum(), make_tag(h0 + k, 0, $urandom_range(0, 1), 1, 0, 0, 0, profile));
      end else if (kind == 1) begin
        early(h0);
        for (int k = 0; k < LANES; k++)
          push(k, random_sum(), random_sum(), make_tag(h0 + k, 1, 1, 0, $urandom_range(0, 1), 1, 1, profile));
      end else begin
        for (int n = 0; n < kind; n++)
          for (int k = 0; k < LANES; k++)
            push(k, random_sum() >>> $urandom_range(0, 8), random_sum() >>> $urandom_range(0, 8),
                 make_tag(h0 + k, 0, 1, 0, $urandom_range(0, 1), $urandom_range(0, 1), n, profile));
      end
      if ($urandom_range(0, 1)) begin
        logic [63:0] word;
        host_read($urandom_range(0, 1023), word);
      end
      if ($urandom_range(0, 3) == 0)
        report(visit, h0, LANES * $urandom_range(1, 4));
    end
    wait_idle();
    check_words();

    $display("forwarded updates %0d, discarded dumps %0d, cycles %0t", forwards, discards, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
