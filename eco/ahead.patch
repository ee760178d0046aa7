diff --git a/model/rake_model_pkg.sv b/model/rake_model_pkg.sv
index d9d9121..732a50b 100644
--- a/model/rake_model_pkg.sv
+++ b/model/rake_model_pkg.sv
@@ -161,13 +161,35 @@ package rake_model_pkg;
 
   // DISTANCE RULES
 
-  // The distance is taken modulo 4,096, so a position ahead of the write pointer counts as far behind it.
+  // The distance is taken modulo 4,096. Distances of 3,072 and above are positions 1 to 1,024 chips ahead of the
+  // write pointer, which wait for their chips. Only 1,017 to 3,071 is lost.
   function automatic int distance(longint written, longint chip);
     return int'((written - chip) & 64'hFFF);
   endfunction
 
+  function automatic bit position_ahead(longint written, longint chip);
+    return distance(written, chip) >= 3072;
+  endfunction
+
   function automatic bit position_lost(longint written, longint chip);
-    return distance(written, chip) > 1016;
+    int d;
+    d = distance(written, chip);
+    return d > 1016 && d < 3072;
+  endfunction
+
+  // Every chip of a visit of the given length written, and none overwritten.
+  function automatic bit position_ready(longint written, longint chip, int length);
+    int d;
+    d = distance(written, chip);
+    return d >= length + 9 && d <= 1016;
+  endfunction
+
+  // A window that waits for the report engine, deferred or behind its own report, keeps the position of its next
+  // visit, which lies behind the write pointer when the wait begins. The pick that ends the wait marks it lost once the
+  // write pointer is more than 1,016 chips past that position, also where the distance modulo 4,096 has come round
+  // into the range that waits ahead. Both arguments are absolute chips.
+  function automatic bit report_wait_lost(longint written, longint chip);
+    return written - chip > 1016;
   endfunction
 
   // PROFILES
diff --git a/rtl/scheduler.v b/rtl/scheduler.v
index 4230ef3..2283517 100644
--- a/rtl/scheduler.v
+++ b/rtl/scheduler.v
@@ -1159,7 +1159,9 @@ module scheduler #(
 
   // WALKER
   // Reads the words of enabled contexts that are not ready, one after the
-  // other in the store's free cycles, and sets their ready bits. The scan
+  // other in the store's free cycles, and sets their ready bits. A window
+  // that waits for its report is read too, so that a long wait ends in a
+  // loss at its pick rather than in a position that looks ahead. The scan
   // passes a group of 16 contexts with none waiting in one cycle, a read
   // can go out every cycle, and each result is checked three cycles later.
   reg         [7:0]   walk_ptr;
@@ -1187,8 +1189,7 @@ module scheduler #(
                    | (run_active & (run_desc[F_CTX +: 8] == ctx))
                    | (back_pending & (back_context == ctx))
                    | (slot_valid & (slot_desc[F_CTX +: 8] == ctx))
-                   | ((pick_state >= P_FETCH) & (pick_ctx == ctx))
-                   | (waiting_any & (reserve_ctx == ctx));
+                   | ((pick_state >= P_FETCH) & (pick_ctx == ctx));
     end
   endfunction
 
@@ -1234,7 +1235,9 @@ module scheduler #(
                                       period_of(walk_periods, walk2_word[107:106]), walk2_word[115:108]);
   wire [13:0] walk_anchor = word_position(walk2_word);
   wire [11:0] walk_distance = write_pointer - walk3_position[13:2];
-  wire        walk_ready = walk_distance >= {2'd0, walk3_length} + 12'd9;
+  // A context at most 1,024 chips ahead of the write pointer waits for its chips.
+  wire        walk_ahead = walk_distance[11] & walk_distance[10];
+  wire        walk_ready = ~walk_ahead & (walk_distance >= {2'd0, walk3_length} + 12'd9);
   wire        walk_set = walk3_valid & walk_ready & ~walk3_discard & ~touched(walk3_ctx) & ctx_enable[walk3_ctx]
                        & ~context_busy(walk3_ctx);
 
diff --git a/tb/rake_tb.sv b/tb/rake_tb.sv
index 6b31391..eb0b878 100644
--- a/tb/rake_tb.sv
+++ b/tb/rake_tb.sv
@@ -240,6 +240,12 @@ module rake_tb;
       "saturation": bench.run_saturation();
       "mixed": bench.run_mixed();
       "backpressure": bench.run_backpressure();
+      "ahead": begin
+        bench.run_ahead();
+        bench.restart();
+        bench.run_report_wait();
+      end
+      "report_wait": bench.run_report_wait();
       "resets": bench.run_resets();
       "registers": bench.run_registers();
       default: bench.fail($sformatf("no run named %s", test));
diff --git a/tb/rake_tb_runs.svh b/tb/rake_tb_runs.svh
index 807198b..7282b16 100644
--- a/tb/rake_tb_runs.svh
+++ b/tb/rake_tb_runs.svh
@@ -36,6 +36,18 @@ task automatic power_on();
   read_lanes();
 endtask
 
+// A second run inside one bench run starts from both resets, as at power-on. The seed is kept, so that it sees
+// the same chips as when it runs alone.
+task automatic restart();
+  stream_stop = 0;
+  chips_accepted = 0;
+  reset_profiles();
+  forget_contexts();
+  reset_shadows();
+  @(negedge hclk);
+  power_on();
+endtask
+
 // Core reset alone, asserted and released between clock edges.
 task automatic core_reset(int low_cycles);
   @(posedge clk);
@@ -1006,19 +1018,11 @@ task automatic run_backpressure();
   context_on[16] = 0;
   wait_quiet();
 
-  // A finger and a window armed ahead of the write pointer, which puts them far behind it modulo 4,096.
+  // A finger and a window armed 8 and 40 chips ahead of the write pointer wait for their chips.
   w0 = chips_accepted;
   arm_cell_finger(18, 6, 0, 3, w0 + 8, 0);
   arm_window(19, 5, 1, 0, w0 + 40, 1);
-  window_now[19] = null;
-  context_expect_lost[18] = position_lost(w0, w0 + 8);
-  context_expect_lost[19] = position_lost(w0, w0 + 40);
-  for (int c = 18; c <= 19; c++) begin
-    if (!context_expect_lost[c]) continue;
-    wait_lost(c);
-    context_on[c] = 0;
-    reg_expect(context_address(c), 32'h2, 32'h403);
-  end
+  if (position_lost(w0, w0 + 8) || position_lost(w0, w0 + 40)) fail("the model takes a context armed ahead as lost");
 
   stream(chips_accepted + 1, 1);
   wait_chips(stream_stop);
@@ -1028,7 +1032,14 @@ task automatic run_backpressure();
   wait_quiet();
   check_contexts(0);
   if (finger_visits[16] != 0) fail("a finger 1,017 chips behind ran");
-  if (finger_visits[18] != 0) fail("a finger armed ahead of the write pointer ran");
+  for (int c = 18; c <= 19; c++) reg_expect(context_address(c), 32'h1, 32'h403);
+
+  // Their chips arrive, and both run.
+  stream(w0 + 8 + 512 + 9, 1);
+  wait_visits(18, 1);
+  start = cycle;
+  while (reports_done[19] == 0 && cycle - start < 20000) @(posedge clk);
+  if (reports_done[19] == 0) fail("window 19, armed ahead of the write pointer, never reported");
   scenario_end();
 
   scenario_begin("lost context rewritten and run again");
@@ -1043,6 +1054,397 @@ task automatic run_backpressure();
   scenario_end();
 endtask
 
+// CONTEXTS ARMED AHEAD
+
+// A context armed with the chips stopped, its expected outcome taken from the model's distance rules.
+function automatic void note_distance(int c, longint position);
+  string outcome;
+  context_expect_lost[c] = position_lost(chips_accepted, position);
+  if (context_expect_lost[c]) begin
+    context_loose[c] = 1;
+    window_now[c] = null;
+  end
+  outcome = context_expect_lost[c] ? "lost" : position_ahead(chips_accepted, position) ? "waits ahead" : "behind";
+  $display("ahead: context %0d at chip %0d, write pointer %0d, distance %0d, %s", c, position % 4096,
+           chips_accepted % 4096, distance(chips_accepted, position), outcome);
+endfunction
+
+task automatic arm_finger_at(int c, int p, int antenna, int shift, longint chip, int phase);
+  arm_cell_finger(c, p, antenna, shift, chip, phase);
+  note_distance(c, chip);
+endtask
+
+task automatic arm_window_at(int c, int p, int antenna, int base, longint chip, int phase);
+  arm_window(c, p, antenna, base, chip, phase);
+  note_distance(c, chip);
+endtask
+
+// Once the walker has seen them, contexts expected lost are lost and disabled, and the others wait: enabled, not
+// lost and not busy.
+task automatic settle(int members[$]);
+  wait_cycles(1500);
+  foreach (members[i]) begin
+    int        c;
+    bit [31:0] entry;
+    c = members[i];
+    if (context_expect_lost[c]) begin
+      wait_lost(c, 5000);
+      context_on[c] = 0;
+      reg_expect(context_address(c), 32'h2, 32'h403);
+    end else begin
+      reg_read(context_address(c), entry);
+      if (entry[1:0] != 2'b01 || entry[10])
+        fail($sformatf("context %0d should wait for its chips at write pointer %0d: enable %0d lost %0d busy %0d", c,
+                       chips_accepted % 4096, entry[0], entry[1], entry[10]));
+    end
+  end
+endtask
+
+task automatic stream_watching_hold(longint stop, inout longint held_last);
+  bit [31:0] status;
+  stream(stop, 1);
+  while (chips_accepted < stop) begin
+    reg_read(STATUS, status);
+    if (status[2]) held_last = chips_accepted;
+  end
+endtask
+
+task automatic wait_window(int c, int limit = 6000);
+  longint start;
+  start = cycle;
+  while (reports_done[c] == 0 && cycle - start < limit) @(posedge clk);
+  if (reports_done[c] == 0) fail($sformatf("window %0d never reported", c));
+endtask
+
+task automatic run_ahead();
+  profile_c  p;
+  window_c   plans[$];
+  int        members[$];
+  longint    w0;
+  longint    held_last;
+
+  cell_setup(0, 30000, 30);
+  add_path(0, 5, 16);
+  add_path(1, 17, 13);
+  add_path(0, 26, 9);
+  ensure_chips(8000);
+
+  // every profile first, while no context is enabled
+  p = new();
+  set_lane(p, 0, 6, 5, 0);
+  set_lane(p, 1, 2, 1, 1);
+  set_lane(p, 2, 4, 9, 2);
+  set_lane(p, 3, 5, 17, 0);
+  program_profile(0, p);
+  p = new();
+  set_lane(p, 0, 9, 77, 2);
+  set_lane(p, 1, 6, 3, 1);
+  set_lane(p, 2, 8, 200, 0);
+  set_lane(p, 3, 3, 6, 1);
+  program_profile(1, p);
+  p = search_profile(6, 2, 1, 1, 1, 1, 0);
+  program_profile(2, p);
+  // The screen's threshold comes from the windows armed at a write pointer of 5,200 below.
+  p = search_profile(7, 4, 2, 2, 1, 1, 0);
+  plans.push_back(window_plan(44, p, 0, 0, 5200 + 120, 1));
+  plans.push_back(window_plan(45, p, 1, 4, 5200 + 640, 2));
+  p.threshold[0] = energy_quantile(plans, 1, 0.3);
+  program_profile(3, p);
+  p = new();
+  for (int k = 0; k < 4; k++) set_lane(p, k, 2, 3 * k + 1, k % 3);
+  program_profile(4, p);
+
+  // One chip ahead, a distance of 4,095. The finger must still wait at a distance of L + 8 and run at L + 9.
+  scenario_begin("contexts armed one chip ahead");
+  fill(300);
+  arm_finger_at(1, 0, 0, 2, 301, 0);
+  arm_finger_at(2, 1, 1, 4, 301, 3);
+  arm_window_at(3, 2, 0, 0, 301, 1);
+  members = '{1, 2, 3};
+  settle(members);
+  stream(301 + 64 + 8, 1);
+  wait_chips(stream_stop);
+  wait_cycles(1500);
+  if (finger_visits[1] != 0) fail("context 1 ran with its last chip unwritten");
+  stream(301 + 64 + 9, 1);
+  wait_visits(1, 1, 5000);
+  stream(301 + 512 + 9, 1);
+  wait_visits(2, 1, 5000);
+  wait_window(3);
+  finish_run(16);
+  scenario_end();
+
+  // At the split: 1,024 chips ahead (distance 3,072) waits, 1,025 ahead (3,071) is lost.
+  scenario_begin("armed 1,024 chips ahead waits, 1,025 ahead is lost");
+  w0 = chips_accepted;
+  arm_finger_at(10, 0, 0, 3, w0 + 1024, 2);
+  arm_finger_at(11, 0, 1, 3, w0 + 1025, 2);
+  arm_window_at(12, 2, 1, 2, w0 + 1024, 1);
+  arm_window_at(13, 2, 0, 4, w0 + 1025, 1);
+  members = '{10, 11, 12, 13};
+  settle(members);
+  stream(w0 + 1024 + 64 + 8, 1);
+  wait_chips(stream_stop);
+  members = '{10};
+  settle(members);
+  stream(w0 + 1024 + 120, 1);
+  wait_visits(10, 1, 5000);
+  wait_window(12);
+  finish_run(16);
+  if (finger_visits[11] != 0) fail("a finger armed 1,025 chips ahead ran");
+  scenario_end();
+
+  // The write pointer stops at 4,090 and contexts wait at positions past its wrap, one window with its groups on
+  // both sides of it. The split is taken across the wrap as well.
+  scenario_begin("armed ahead across the wrap of the position");
+  stream(4090, 1);
+  wait_chips(4090);
+  wait_cycles(8);
+  arm_finger_at(20, 0, 1, 2, 4096 + 5, 1);
+  arm_window_at(21, 2, 0, 4, 4096 + 2, 0);
+  arm_finger_at(22, 1, 0, 5, 4095, 3);
+  arm_window_at(23, 2, 1, 6, 4093, 2);
+  arm_finger_at(24, 0, 0, 3, 4090 + 1024, 0);
+  arm_finger_at(25, 0, 1, 3, 4090 + 1025, 0);
+  members = '{20, 21, 22, 23, 24, 25};
+  settle(members);
+  stream(4090 + 1024 + 64 + 9, 1);
+  wait_visits(20, 1, 5000);
+  wait_visits(22, 1, 5000);
+  wait_window(21);
+  wait_window(23);
+  wait_visits(24, 1, 5000);
+  stream(5200, 1);
+  wait_chips(5200);
+  finish_run(16);
+  scenario_end();
+
+  // Fingers of 64 and 512 chips and two-dwell windows with a screen, armed 50 to 1,024 chips ahead, run as the
+  // chips arrive every other cycle.
+  scenario_begin("fingers and windows armed ahead run as their chips arrive");
+  w0 = chips_accepted;
+  if (w0 != 5200) fail($sformatf("write pointer %0d where the screen was planned at 5,200", w0));
+  arm_finger_at(40, 0, 0, 2, w0 + 50, 1);
+  arm_finger_at(41, 1, 1, 5, w0 + 300, 3);
+  arm_finger_at(42, 0, 1, 3, w0 + 900, 2);
+  arm_finger_at(43, 1, 0, 4, w0 + 1000, 0);
+  arm_window_at(44, 3, 0, 0, w0 + 120, 1);
+  arm_window_at(45, 3, 1, 4, w0 + 640, 2);
+  arm_window_at(46, 2, 0, 8, w0 + 1024, 3);
+  $display("ahead: windows 44 and 45 keep %0d and %0d of %0d hypotheses", window_now[44].survivors,
+           window_now[45].survivors, window_now[44].hypotheses());
+  members = '{40, 41, 42, 43, 44, 45, 46};
+  settle(members);
+  stream(w0 + 1600, 2);
+  wait_chips(w0 + 1600);
+  finish_run(16);
+  check_hypotheses(44, 8);
+  check_hypotheses(45, 8);
+  check_hypotheses(46, 4);
+  foreach (members[i])
+    if (kind[members[i]] == FINGER && finger_visits[members[i]] == 0)
+      fail($sformatf("context %0d never ran", members[i]));
+  scenario_end();
+
+  // Behind by more than 1,016 chips: lost as before. A finger 1,016 behind runs.
+  scenario_begin("overwritten positions still lost");
+  w0 = chips_accepted;
+  arm_finger_at(50, 0, 0, 3, w0 - 1017, 0);
+  arm_finger_at(51, 0, 1, 3, w0 - 2048, 1);
+  arm_finger_at(52, 1, 0, 3, w0 - 3000, 2);
+  arm_window_at(53, 2, 1, 0, w0 - 1017, 3);
+  arm_window_at(54, 2, 0, 2, w0 - 3071, 0);
+  arm_finger_at(55, 0, 1, 3, w0 - 1016, 2);
+  members = '{50, 51, 52, 53, 54};
+  settle(members);
+  wait_visits(55, 1, 5000);
+  finish_run(16);
+  for (int c = 50; c <= 52; c++)
+    if (finger_visits[c] != 0) fail($sformatf("context %0d ran from an overwritten position", c));
+  scenario_end();
+
+  // A finger of SF 4 holds the array with the symbol stream stopped. A finger 1,024 chips ahead and a window 1,000
+  // ahead are armed at the start of the hold, and a finger 1,024 ahead once 500 chips have passed. The held visit is
+  // lost when its distance passes 1,016, less than 1,024 chips into the hold, and no visit runs after it, so the rule
+  // for holds of more than 1,024 chips does not apply. The waiting contexts stay armed and run once the stream is
+  // released.
+  scenario_begin("symbol stream stopped for more than 1,024 chips with contexts waiting ahead");
+  w0 = chips_accepted;
+  sym_hold = 1;
+  arm_finger_at(60, 4, 0, 1, w0 - 200, 1);
+  wait_held();
+  arm_finger_at(61, 0, 1, 2, w0 + 1024, 2);
+  arm_window_at(62, 2, 0, 0, w0 + 1000, 1);
+  members = '{61, 62};
+  settle(members);
+  held_last = w0;
+  stream_watching_hold(w0 + 500, held_last);
+  wait_cycles(8);
+  arm_finger_at(63, 1, 0, 3, w0 + 1524, 3);
+  members = '{61, 62, 63};
+  settle(members);
+  reg_expect(STATUS, 32'h4, 32'h4);
+  stream_watching_hold(w0 + 1060, held_last);
+  $display("ahead: array last seen held %0d chips after the symbol stream stopped", held_last - w0);
+  if (held_last - w0 >= 1024) fail("the array stayed held for 1,024 chips");
+  context_expect_lost[60] = 1;
+  context_loose[60] = 1;
+  members = '{60, 61, 62, 63};
+  settle(members);
+  reg_expect(STATUS, 32'h8, 32'hC);
+  sym_hold = 0;
+  wait_quiet();
+  stream(w0 + 1524 + 512 + 9, 1);
+  wait_visits(61, 1, 5000);
+  wait_window(62);
+  wait_visits(63, 1, 5000);
+  finish_run(16);
+  scenario_end();
+endtask
+
+// REPORT WAITS
+
+task automatic wait_report_busy(int limit = 6000);
+  bit [31:0] status;
+  longint    start;
+  start = cycle;
+  forever begin
+    reg_read(STATUS, status);
+    if (status[1]) break;
+    if (cycle - start > limit) begin
+      fail("the report engine never became busy");
+      break;
+    end
+  end
+endtask
+
+// Enabled and not lost, busy bit aside: a deferred window is picked again and again while it waits.
+task automatic expect_waiting(int c);
+  bit [31:0] entry;
+  reg_read(context_address(c), entry);
+  if (entry[1:0] != 2'b01)
+    fail($sformatf("context %0d should still be enabled at write pointer %0d: enable %0d lost %0d", c,
+                   chips_accepted % 4096, entry[0], entry[1]));
+endtask
+
+// Releases the report stream with the chips stopped and waits until the held report has gone out.
+task automatic release_report(int c, int limit = 6000);
+  longint start;
+  rpt_hold = 0;
+  start = cycle;
+  while (cycle - start < limit && (reports_done[c] == 0 || expected_report[c].size() != 0)) @(posedge clk);
+  if (reports_done[c] == 0 || expected_report[c].size() != 0)
+    fail($sformatf("the held report of window %0d never went out", c));
+endtask
+
+function automatic bit note_report_wait(int c, longint position);
+  bit    lost;
+  string outcome;
+  lost = report_wait_lost(chips_accepted, position);
+  outcome = lost ? "lost at its next pick" : "runs on";
+  $display("report_wait: window %0d waits at chip %0d, write pointer %0d, distance %0d, %s", c, position % 4096,
+           chips_accepted % 4096, distance(chips_accepted, position), outcome);
+  return lost;
+endfunction
+
+task automatic run_report_wait();
+  profile_c   p;
+  window_c    held;
+  longint     w0;
+  longint     start;
+  longint     position;
+  bit [127:0] w;
+  bit [127:0] expect_word;
+
+  cell_setup(0, 12000, 30);
+  add_path(0, 7, 16);
+  add_path(1, 19, 13);
+  p = new();
+  set_lane(p, 0, 6, 5, 0);
+  set_lane(p, 1, 6, 21, 1);
+  set_lane(p, 2, 5, 9, 2);
+  program_profile(0, p);
+  p = search_profile(9, 1, 1, 1, 1, 1, 1);
+  program_profile(1, p);
+  p = search_profile(6, 1, 1, 1, 1, 1, 0);
+  program_profile(2, p);
+  fill(1200);
+
+  // The repeating window is armed 1,000 chips behind with the chips stopped. Its one 512-chip visit completes it,
+  // and the next visit, 488 chips behind, is not ready yet, so the window waits behind its own report.
+  scenario_begin("report held for 300 chips, the window runs on");
+  w0 = chips_accepted;
+  rpt_hold = 1;
+  arm_window(70, 1, 0, 0, w0 - 1000, 1);
+  held = window_now[70];
+  wait_report_busy();
+  wait_cycles(200);
+  expect_waiting(70);
+  stream(w0 + 300, 1);
+  wait_chips(w0 + 300);
+  wait_cycles(1500);
+  expect_waiting(70);
+  if (note_report_wait(70, held.end_anchor)) fail("the model takes a wait of 300 chips as a loss");
+  release_report(70);
+  start = cycle;
+  while (cycle - start < 6000 && (reports_done[70] < 2 || expected_report[70].size() != 0)) @(posedge clk);
+  if (reports_done[70] < 2 || expected_report[70].size() != 0)
+    fail("window 70 did not run on and report after its held report was read");
+  disable_context(70);
+  window_now[70] = null;
+  wait_idle();
+  check_contexts(0);
+  scenario_end();
+
+  // A window of the same profile waits while 2,600 chips arrive, which takes its next position 3,088 chips behind,
+  // where the distance alone reads as 1,008 chips ahead. Beside it a lagging finger runs, a finger armed 1,000 chips
+  // ahead waits and then runs, and a second window, deferred behind the held report, is lost once it is 1,017 chips
+  // behind.
+  scenario_begin("report held for 2,600 chips, the window is lost at its next pick");
+  w0 = chips_accepted;
+  rpt_hold = 1;
+  arm_window(71, 1, 0, 0, w0 - 1000, 1);
+  held = window_now[71];
+  position = held.end_anchor;
+  wait_report_busy();
+  arm_finger_at(72, 0, 0, 2, w0 - 80, 1);
+  arm_finger_at(73, 0, 1, 3, w0 + 1000, 2);
+  arm_window(74, 2, 1, 2, w0 - 200, 3);
+  wait_cycles(1500);
+  for (int c = 71; c <= 74; c++) expect_waiting(c);
+  if (finger_visits[72] == 0) fail("the lagging finger did not run while the report was held");
+  stream(w0 + 2600, 1);
+  wait_chips(w0 + 2600);
+  wait_cycles(1500);
+  if (finger_visits[73] == 0) fail("the finger armed ahead did not run once its chips arrived");
+  context_expect_lost[74] = report_wait_lost(chips_accepted, window_now[74].anchor);
+  if (!context_expect_lost[74]) fail("the model keeps the deferred window 2,800 chips behind");
+  context_on[74] = 0;
+  window_now[74] = null;
+  wait_lost(74, 2000);
+  expect_waiting(71);
+  if (!position_ahead(chips_accepted, position)) fail("the held window's position does not read as ahead");
+  context_expect_lost[71] = note_report_wait(71, position);
+  if (!context_expect_lost[71]) fail("the model keeps the window held for 2,600 chips");
+  release_report(71);
+  context_on[71] = 0;
+  window_now[71] = null;
+  wait_lost(71, 5000);
+  reg_expect(context_address(71), 32'h2, 32'h403);
+  reg_expect(STATUS, 32'h0, 32'h2);
+  expect_word = held.end_word(window_word(71, held));
+  read_word(71, w);
+  if (w !== expect_word) fail($sformatf("window 71 word reads %h after its loss, expected %h", w, expect_word));
+
+  // Past 4,096 + 521 chips the stale position reads as ready again. A window still waiting would run there, on
+  // chips a whole position period later.
+  stream(position + 4096 + 700, 1);
+  wait_chips(stream_stop);
+  wait_cycles(1500);
+  finish_run(8);
+  scenario_end();
+endtask
+
 // RESETS
 
 task automatic start_traffic();
