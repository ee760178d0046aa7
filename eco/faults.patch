diff --git a/model/rake_model_pkg.sv b/model/rake_model_pkg.sv
index 732a50b..ddf6fb3 100644
--- a/model/rake_model_pkg.sv
+++ b/model/rake_model_pkg.sv
@@ -26,6 +26,16 @@ package rake_model_pkg;
     rq = int'($signed(word[base + 8 +: 8]));
   endfunction
 
+  // REGISTERS
+
+  // ID holds the lane count, the release's version and the block's letters. Releases 1.0 and 1.1 read version 1.
+  localparam bit [15:0] ID_LETTERS = 16'h5241;
+  localparam bit [7:0]  ID_VERSION = 8'd2;
+
+  function automatic bit [31:0] id_value(int lanes);
+    return {ID_LETTERS, ID_VERSION, 8'(lanes)};
+  endfunction
+
   // CODES
 
   localparam bit [14:0] PN_I_TAPS = 15'b010_0011_1010_0001;                         // 0 5 7 8 9 13
@@ -184,12 +194,18 @@ package rake_model_pkg;
     return d >= length + 9 && d <= 1016;
   endfunction
 
+  // A context that waits to be picked, ready or not, is lost once the write pointer is more than 1,016 chips past
+  // the position of its next visit, however long it waits, also where the distance modulo 4,096 has come round into
+  // the range that waits ahead or below 1,017 again. Both arguments are absolute chips.
+  function automatic bit waiting_lost(longint written, longint chip);
+    return written - chip > 1016;
+  endfunction
+
   // A window that waits for the report engine, deferred or behind its own report, keeps the position of its next
-  // visit, which lies behind the write pointer when the wait begins. The pick that ends the wait marks it lost once the
-  // write pointer is more than 1,016 chips past that position, also where the distance modulo 4,096 has come round
-  // into the range that waits ahead. Both arguments are absolute chips.
+  // visit, which lies behind the write pointer when the wait begins. A deferred window is lost like any waiting
+  // context. A window behind its own report stays enabled during the wait and is marked lost when the wait ends.
   function automatic bit report_wait_lost(longint written, longint chip);
-    return written - chip > 1016;
+    return waiting_lost(written, chip);
   endfunction
 
   // PROFILES
diff --git a/rtl/rake.v b/rtl/rake.v
index 9f197af..d2afcb2 100644
--- a/rtl/rake.v
+++ b/rtl/rake.v
@@ -101,8 +101,12 @@ module rake #(
   wire [8*13-1:0]        prof_search;
   wire [8*32-1:0]        prof_periods;
   wire [8*72-1:0]        prof_thresh;
-  wire                   eng_lost_valid;
-  wire [7:0]             eng_lost_ctx;
+  wire                   eng_lost_other;
+  wire [7:0]             eng_lost_other_ctx;
+  wire                   eng_lost_walk;
+  wire [7:0]             eng_lost_walk_ctx;
+  wire                   eng_lost_check;
+  wire [7:0]             eng_lost_check_ctx;
   wire                   eng_disable_valid;
   wire [7:0]             eng_disable_ctx;
   wire                   eng_lost_all;
@@ -149,8 +153,12 @@ module rake #(
     .prof_search       (prof_search),
     .prof_periods      (prof_periods),
     .prof_thresh       (prof_thresh),
-    .eng_lost_valid    (eng_lost_valid),
-    .eng_lost_ctx      (eng_lost_ctx),
+    .eng_lost_other     (eng_lost_other),
+    .eng_lost_other_ctx (eng_lost_other_ctx),
+    .eng_lost_walk      (eng_lost_walk),
+    .eng_lost_walk_ctx  (eng_lost_walk_ctx),
+    .eng_lost_check     (eng_lost_check),
+    .eng_lost_check_ctx (eng_lost_check_ctx),
     .eng_disable_valid (eng_disable_valid),
     .eng_disable_ctx   (eng_disable_ctx),
     .eng_lost_all      (eng_lost_all),
@@ -361,8 +369,12 @@ module rake #(
     .run_ctx           (run_ctx),
     .pre_valid         (pre_valid),
     .pre_ctx           (pre_ctx),
-    .eng_lost_valid    (eng_lost_valid),
-    .eng_lost_ctx      (eng_lost_ctx),
+    .eng_lost_other     (eng_lost_other),
+    .eng_lost_other_ctx (eng_lost_other_ctx),
+    .eng_lost_walk      (eng_lost_walk),
+    .eng_lost_walk_ctx  (eng_lost_walk_ctx),
+    .eng_lost_check     (eng_lost_check),
+    .eng_lost_check_ctx (eng_lost_check_ctx),
     .eng_disable_valid (eng_disable_valid),
     .eng_disable_ctx   (eng_disable_ctx),
     .eng_lost_all      (eng_lost_all)
diff --git a/rtl/regs.v b/rtl/regs.v
index d9db93c..5046143 100644
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -39,8 +39,12 @@ module regs #(
   output [8*72-1:0]         prof_thresh,
 
   // Engine requests
-  input                     eng_lost_valid,
-  input  [7:0]              eng_lost_ctx,
+  input                     eng_lost_other,
+  input  [7:0]              eng_lost_other_ctx,
+  input                     eng_lost_walk,
+  input  [7:0]              eng_lost_walk_ctx,
+  input                     eng_lost_check,
+  input  [7:0]              eng_lost_check_ctx,
   input                     eng_disable_valid,
   input  [7:0]              eng_disable_ctx,
   input                     eng_lost_all,
@@ -91,7 +95,7 @@ module regs #(
   localparam [4:0]  FLAG_HOLD = 5'd12;
 
   localparam [7:0]  LANE_COUNT = LANES[7:0];
-  localparam [31:0] ID_VALUE = {16'h5241, 8'h01, LANE_COUNT};
+  localparam [31:0] ID_VALUE = {16'h5241, 8'h02, LANE_COUNT};
 
   reg  [2:0] state;
   reg  [4:0] settle_count;
@@ -261,7 +265,8 @@ module regs #(
 
   clock_gate u_table_gate (
     .clk         (clk),
-    .enable      (reset | host_set | host_clear | host_entry | eng_lost_valid | eng_disable_valid | eng_lost_all),
+    .enable      (reset | host_set | host_clear | host_entry | eng_lost_other | eng_lost_walk | eng_lost_check
+                  | eng_disable_valid | eng_lost_all),
     .test_enable (test_enable),
     .gated_clk   (table_clk)
   );
@@ -294,7 +299,10 @@ module regs #(
       wire set_hit = host_set & host_hit;
       wire clear_hit = host_clear & host_hit;
       wire write_hit = host_entry & host_hit;
-      wire lost_hit = eng_lost_valid & (eng_lost_ctx == INDEX);
+      // The walker reports its loss without the enable test, which is the entry's own
+      wire lost_hit = (eng_lost_other & (eng_lost_other_ctx == INDEX))
+                    | (eng_lost_walk & entry_enable & (eng_lost_walk_ctx == INDEX))
+                    | (eng_lost_check & (eng_lost_check_ctx == INDEX));
       wire disable_hit = eng_disable_valid & (eng_disable_ctx == INDEX);
       wire lost_all_hit = eng_lost_all & entry_enable;
 
diff --git a/rtl/scheduler.v b/rtl/scheduler.v
index 2283517..8a69b60 100644
--- a/rtl/scheduler.v
+++ b/rtl/scheduler.v
@@ -76,8 +76,12 @@ module scheduler #(
   output [7:0]               run_ctx,
   output                     pre_valid,
   output [7:0]               pre_ctx,
-  output                     eng_lost_valid,
-  output [7:0]               eng_lost_ctx,
+  output                     eng_lost_other,
+  output [7:0]               eng_lost_other_ctx,
+  output                     eng_lost_walk,
+  output [7:0]               eng_lost_walk_ctx,
+  output                     eng_lost_check,
+  output [7:0]               eng_lost_check_ctx,
   output reg                 eng_disable_valid,
   output reg [7:0]           eng_disable_ctx,
   output reg                 eng_lost_all
@@ -232,6 +236,7 @@ module scheduler #(
   reg [1:0] reserve_state;
   reg [7:0] reserve_ctx;
   reg [1:0] reserve_timer;
+  reg       reserve_lost;   // walker saw the waiting window lost
 
   wire report_free = (reserve_state == RES_NONE) & ~report_busy;
   wire waiting_any = (reserve_state != RES_NONE);
@@ -266,12 +271,15 @@ module scheduler #(
 
   wire [15:0] group_above_pick = 16'hFFFF << ({1'b0, last_pick[7:4]} + 5'd1);
   wire [15:0] group_at_pick = 16'd1 << last_pick[7:4];
-  wire [15:0] member_above_pick = 16'hFFFF << ({1'b0, last_pick[3:0]} + 5'd1);
+  wire [15:0] member_above_pick;
 
   generate
     for (i = 0; i < 256; i = i + 1) begin : gen_above
       assign above_mask[i] = group_above_pick[i / 16] | (group_at_pick[i / 16] & member_above_pick[i % 16]);
     end
+    for (i = 0; i < 16; i = i + 1) begin : gen_member
+      assign member_above_pick[i] = (last_pick[3:0] < i);
+    end
     for (i = 0; i < 16; i = i + 1) begin : gen_group
       assign next_above[i] = |(candidates[16*i +: 16] & above_mask[16*i +: 16]);
       assign next_any[i] = |candidates[16*i +: 16];
@@ -291,23 +299,33 @@ module scheduler #(
 
   wire [4:0]  group_first_above = first_of16(group_above);
   wire [4:0]  group_first_any = first_of16(group_any);
-  wire [15:0] chosen_bits = candidates[16*chosen_group +: 16] & (chosen_above ? above_mask[16*chosen_group +: 16] : 16'hFFFF);
+  // The chosen group's candidates are selected before its masks are
+  // applied, which keeps the walker's match with the pick short.
+  wire [15:0] chosen_ready = ctx_enable[16*chosen_group +: 16] & ready[16*chosen_group +: 16];
+  wire [15:0] chosen_waiting = (waiting_any & (reserve_ctx[7:4] == chosen_group)) ? (16'd1 << reserve_ctx[3:0]) : 16'd0;
+  wire [15:0] chosen_above_mask = (chosen_group > last_pick[7:4]) ? 16'hFFFF
+                                : ((chosen_group == last_pick[7:4]) ? member_above_pick : 16'd0);
+  wire [15:0] chosen_bits = chosen_ready & ~chosen_waiting & (chosen_above ? chosen_above_mask : 16'hFFFF);
   wire [4:0]  chosen_first = first_of16(chosen_bits);
   wire        pick_found = (pick_state == P_CHOOSE) & ~chosen_first[4];
 
   // SELF PICK
   // A context picked while its own visit is in flight takes its next
   // word from that visit, because the store still holds the old one.
+  // When another context already reads, that visit comes in between and
+  // overwrites the write-back register, so the pick waits in the fetch
+  // state for the write-back and then reads the store.
   wire self_read = read_valid & (read_desc[F_CTX +: 8] == pick_ctx);
   wire self_run = run_active & (run_desc[F_CTX +: 8] == pick_ctx);
   wire self_back = back_pending & (back_context == pick_ctx);
-  wire self_pick = self_read | self_run | self_back;
+  wire self_busy = self_run | self_back;
+  wire self_pick = self_read | (self_busy & ~read_valid);
   wire [DW-1:0] self_desc = self_read ? read_desc : run_desc;
   wire [127:0]  self_word = (self_read | self_run)
                           ? {self_desc[F_POST_PROG +: 28], self_desc[F_WORD + 14 +: 86], self_desc[F_POST_LOW +: 14]}
                           : back_data;
 
-  assign fetch_req = (pick_state == P_FETCH) & ~self_pick;
+  assign fetch_req = (pick_state == P_FETCH) & ~self_pick & ~self_busy;
   assign fetch_ctx = pick_ctx;
 
   // CHECK STAGE 0
@@ -658,19 +676,41 @@ module scheduler #(
   end
 
   // LOSS REPORTS
-  // One context a cycle goes to the table: aborts first, then checks.
+  // One context a cycle goes to the table: aborts first, then the walker,
+  // the check and the end of a report wait. The check and the report wait
+  // keep their loss until the table takes it.
   wire       abort_run;
   wire       abort_read;
+  wire       walk_lost;
+  wire       walk_report;
+  wire       walk_found;
+  wire [7:0] walk_lost_ctx;
+  wire       reserve_lost_end;
+  wire       abort_any = abort_run | abort_read;
+  wire [7:0] abort_ctx = abort_run ? run_desc[F_CTX +: 8] : read_desc[F_CTX +: 8];
   wire       check_lost = (pick_state == P_CHECK2) & c2_enabled & c2_lost;
-  wire       lost_port_run = abort_run & ~eng_lost_all;
-  wire       lost_port_read = abort_read & ~lost_port_run & ~eng_lost_all;
-  wire       lost_port_check = check_lost & ~lost_port_run & ~lost_port_read & ~eng_lost_all;
-  wire       check_stall = check_lost & (lost_port_run | lost_port_read);
-
-  assign eng_lost_valid = lost_port_run | lost_port_read | lost_port_check;
-  assign eng_lost_ctx = lost_port_run ? run_desc[F_CTX +: 8] : (lost_port_read ? read_desc[F_CTX +: 8] : c2_ctx);
-
-  wire check_to_slot = (pick_state == P_CHECK2) & ~eng_lost_all & c2_enabled & ~c2_lost & ~c2_defer;
+  wire       lost_port_abort = abort_any & ~eng_lost_all;
+  wire       lost_port_walk = walk_report & ~abort_any & ~eng_lost_all;
+  wire       lost_port_check = check_lost & ~abort_any & ~walk_report & ~eng_lost_all;
+  wire       lost_port_reserve = reserve_lost_end & ~abort_any & ~walk_report & ~check_lost & ~eng_lost_all;
+  wire       check_stall = check_lost & (abort_any | walk_report);
+
+  // The table decodes each source on its own, so that the late walker and
+  // check terms meet only the last gates of each entry, not a context mux.
+  // Aborts and the end of a report wait share one decode. The walker's
+  // loss goes out without the enable of its context, which the entry
+  // applies itself.
+  assign eng_lost_other = lost_port_abort | lost_port_reserve;
+  assign eng_lost_other_ctx = abort_any ? abort_ctx : reserve_ctx;
+  assign eng_lost_walk = walk_found & ~abort_any & ~eng_lost_all;
+  assign eng_lost_walk_ctx = walk_lost_ctx;
+  assign eng_lost_check = lost_port_check;
+  assign eng_lost_check_ctx = c2_ctx;
+
+  // A checked context whose visit in flight is aborted in the same cycle
+  // would take its word from a write-back that never comes.
+  wire check_aborted = abort_any & (abort_ctx == c2_ctx);
+  wire check_to_slot = (pick_state == P_CHECK2) & ~eng_lost_all & c2_enabled & ~c2_lost & ~c2_defer & ~check_aborted;
   wire check_defer = (pick_state == P_CHECK2) & ~eng_lost_all & c2_enabled & ~c2_lost & c2_defer;
 
   // PICK STATE MACHINE
@@ -764,8 +804,7 @@ module scheduler #(
         slot_valid <= 1'b0;
       else if (slot_valid & ~slot_enabled & ~check_to_slot)
         slot_valid <= 1'b0;
-      else if (slot_valid & (abort_run | abort_read) & slot_desc[F_FROM_BACK]
-               & (slot_desc[F_CTX +: 8] == (abort_run ? run_desc[F_CTX +: 8] : read_desc[F_CTX +: 8])))
+      else if (slot_valid & abort_any & slot_desc[F_FROM_BACK] & (slot_desc[F_CTX +: 8] == abort_ctx))
         slot_valid <= 1'b0;
       else if (check_to_slot)
         slot_valid <= 1'b1;
@@ -799,7 +838,10 @@ module scheduler #(
   assign slot_start = advance & slot_valid & slot_enabled & read_free & run_near_end & ~eng_lost_all
                     & ~(abort_run & same_visit) & ~flush;
 
-  wire read_cancel = eng_lost_all | abort_read | (abort_run & same_visit);
+  // The next visit of an aborted context is read while the aborted one
+  // is held in its last despread cycle, and takes its word from it.
+  wire read_after_abort = abort_run & read_valid & (read_desc[F_CTX +: 8] == run_desc[F_CTX +: 8]);
+  wire read_cancel = eng_lost_all | abort_read | read_after_abort;
   wire read_go = advance & ~read_cancel;
   wire read_active = read_valid & (read_cycle <= read_cycles + 8'd2);
   wire read_at3 = read_valid & (read_cycle == 8'd3);
@@ -1074,16 +1116,28 @@ module scheduler #(
     end
   end
 
+  // A window that waits for its report stays enabled while it waits. If
+  // the walker found it lost meanwhile, it is marked lost when the wait
+  // ends, before it can be picked, so that no wait can make it alias.
+  assign reserve_lost_end = (reserve_state == RES_BUSY) & ~report_busy & reserve_lost;
+
   always @(posedge clk) begin
     if (reset) begin
       reserve_state <= RES_NONE;
       reserve_ctx <= 8'd0;
       reserve_timer <= 2'd0;
+      reserve_lost <= 1'b0;
     end else if (eng_lost_all) begin
       reserve_state <= RES_NONE;
+      reserve_lost <= 1'b0;
     end else begin
+      if (store_written & (store_written_ctx == reserve_ctx))
+        reserve_lost <= 1'b0;
+      else if (walk_lost & waiting_any & (walk_lost_ctx == reserve_ctx))
+        reserve_lost <= 1'b1;
       case (reserve_state)
         RES_NONE: begin
+          reserve_lost <= 1'b0;
           if (slot_start & slot_desc[F_COMPLETES]) begin
             reserve_state <= RES_VISIT;
             reserve_ctx <= slot_desc[F_CTX +: 8];
@@ -1094,7 +1148,8 @@ module scheduler #(
             reserve_state <= RES_SENT;
             reserve_timer <= 2'd0;
           end else if ((abort_run & (run_desc[F_CTX +: 8] == reserve_ctx) & run_desc[F_COMPLETES])
-                       | (abort_read & (read_desc[F_CTX +: 8] == reserve_ctx) & read_desc[F_COMPLETES]))
+                       | ((abort_read | read_after_abort) & (read_desc[F_CTX +: 8] == reserve_ctx)
+                          & read_desc[F_COMPLETES]))
             reserve_state <= RES_NONE;
         end
         RES_SENT: begin
@@ -1103,7 +1158,7 @@ module scheduler #(
             reserve_state <= RES_BUSY;
         end
         default: begin
-          if (~report_busy)
+          if (~report_busy & (~reserve_lost | lost_port_reserve))
             reserve_state <= RES_NONE;
         end
       endcase
@@ -1128,14 +1183,18 @@ module scheduler #(
     end
   end
 
+  // A read abort waits a cycle behind a run abort, so that both are reported.
   assign abort_run = run_lost & run_active;
-  assign abort_read = read_lost & read_valid & ~same_visit;
+  assign abort_read = read_lost & read_valid & ~same_visit & ~abort_run;
 
   assign flush = abort_run | eng_lost_all;
 
   // HOLD LIMIT
-  // Chips keep arriving while the array is held. After 1,024 of them no
-  // distance can be trusted, so every enabled context is marked lost.
+  // A hold in the middle of a visit ends with that visit's loss. A hold on
+  // the last symbols of a visit that has ended lasts as long as the symbol
+  // stream stops, and the checked context in the slot, which the walker
+  // skips, would age with it. After 1,024 chips of such a hold every
+  // enabled context is marked lost and the held symbols are dropped.
   reg [10:0] hold_chips;
 
   always @(posedge clk) begin
@@ -1154,16 +1213,22 @@ module scheduler #(
   end
 
   // READY BITS
+  // The next position can lie ahead of the write pointer when a window
+  // skips dropped groups, and then it waits like any other.
   wire [11:0] start_distance = write_pointer - slot_desc[F_POST_CHIP +: 12];
-  wire        start_ready = slot_desc[F_POST_OK] & (start_distance >= {2'd0, slot_desc[F_POST_LEN +: 10]} + 12'd9);
+  wire        start_ahead = start_distance[11] & start_distance[10];
+  wire        start_ready = slot_desc[F_POST_OK] & ~start_ahead
+                          & (start_distance >= {2'd0, slot_desc[F_POST_LEN +: 10]} + 12'd9);
 
   // WALKER
-  // Reads the words of enabled contexts that are not ready, one after the
-  // other in the store's free cycles, and sets their ready bits. A window
-  // that waits for its report is read too, so that a long wait ends in a
-  // loss at its pick rather than in a position that looks ahead. The scan
-  // passes a group of 16 contexts with none waiting in one cycle, a read
-  // can go out every cycle, and each result is checked three cycles later.
+  // Reads the words of all enabled contexts that are not in flight, one
+  // after the other in the store's free cycles. It sets the ready bits of
+  // waiting contexts and marks lost every context, ready or not, whose
+  // distance has passed the lost limit, so that no context that waits to be
+  // picked can age past 4,095 chips and read as ahead or ready again. The
+  // scan passes a group of 16 contexts with none enabled in one cycle, a
+  // read can go out every cycle, and each result is checked three cycles
+  // later.
   reg         [7:0]   walk_ptr;
   reg                 walk_candidate_valid;
   reg         [7:0]   walk_candidate;
@@ -1204,13 +1269,12 @@ module scheduler #(
   endfunction
 
   // Scan
-  wire [15:0] walk_waiting = ctx_enable[16*walk_ptr[7:4] +: 16] & ~ready[16*walk_ptr[7:4] +: 16];
+  wire [15:0] walk_waiting = ctx_enable[16*walk_ptr[7:4] +: 16];
   wire [15:0] walk_from = ~((16'd1 << walk_ptr[3:0]) - 16'd1);
   wire [4:0]  walk_first = first_of16(walk_waiting & walk_from);
 
   // Issue
-  wire walk_qualify = walk_candidate_valid & ctx_enable[walk_candidate] & ~ready[walk_candidate]
-                    & ~context_busy(walk_candidate);
+  wire walk_qualify = walk_candidate_valid & ctx_enable[walk_candidate] & ~context_busy(walk_candidate);
   wire walk_issue = walk_qualify & walk_grant;
   wire walk_stall = walk_qualify & ~walk_grant;
 
@@ -1238,8 +1302,23 @@ module scheduler #(
   // A context at most 1,024 chips ahead of the write pointer waits for its chips.
   wire        walk_ahead = walk_distance[11] & walk_distance[10];
   wire        walk_ready = ~walk_ahead & (walk_distance >= {2'd0, walk3_length} + 12'd9);
-  wire        walk_set = walk3_valid & walk_ready & ~walk3_discard & ~touched(walk3_ctx) & ctx_enable[walk3_ctx]
-                       & ~context_busy(walk3_ctx);
+  // The pick's choice is matched bit by bit rather than through its
+  // encoder, because this result feeds the table's loss port.
+  wire [15:0] walk_below = (16'd1 << walk3_ctx[3:0]) - 16'd1;
+  wire        walk_picked = (pick_state == P_CHOOSE) & (chosen_group == walk3_ctx[7:4]) & chosen_bits[walk3_ctx[3:0]]
+                          & ~|(chosen_bits & walk_below);
+  wire        walk_written = store_written & (store_written_ctx == walk3_ctx);
+  wire        walk_result = walk3_valid & ~walk3_discard & ~walk_written & ~walk_picked & ~context_busy(walk3_ctx);
+  wire        walk_valid = walk_result & ctx_enable[walk3_ctx];
+  wire        walk_set = walk_valid & walk_ready;
+
+  // A loss found while an abort holds the table is found again at once,
+  // because the scan restarts at its context.
+  assign walk_lost = walk_valid & ~walk_ahead & (walk_distance > 12'd1016);
+  assign walk_lost_ctx = walk3_ctx;
+  assign walk_report = walk_lost & ~(waiting_any & (walk3_ctx == reserve_ctx));
+  assign walk_found = walk_result & ~walk_ahead & (walk_distance > 12'd1016) & ~(waiting_any & (walk3_ctx == reserve_ctx));
+  wire        walk_retry = walk_report & ~lost_port_walk;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -1248,7 +1327,9 @@ module scheduler #(
       walk2_valid <= 1'b0;
       walk3_valid <= 1'b0;
     end else begin
-      if (~walk_stall)
+      if (walk_retry)
+        walk_ptr <= walk3_ctx;
+      else if (~walk_stall)
         walk_ptr <= walk_first[4] ? {walk_ptr[7:4] + 4'd1, 4'd0} : {walk_ptr[7:4], walk_first[3:0]} + 8'd1;
       walk1_valid <= walk_issue;
       walk2_valid <= walk1_valid;
@@ -1337,19 +1418,24 @@ module scheduler #(
     if (reset) begin
       switch_gap <= 4'd0;
       back_to_back <= 1'b0;
-    end else if (advance) begin
-      if (run_end)
-        switch_gap <= 4'd0;
-      else if (switch_gap != 4'd15)
-        switch_gap <= switch_gap + 4'd1;
-      if (slot_start)
-        back_to_back <= read_valid & run_active;
+    end else begin
+      if (advance) begin
+        if (run_end)
+          switch_gap <= 4'd0;
+        else if (switch_gap != 4'd15)
+          switch_gap <= switch_gap + 4'd1;
+        if (slot_start)
+          back_to_back <= read_valid & run_active;
+      end
+      // A visit aborted before its run end leaves the next one with no switch to time.
+      if (abort_run | eng_lost_all)
+        back_to_back <= 1'b0;
     end
   end
 
   always @(posedge clk) begin
     if (!reset && advance && lane_load && back_to_back)
-      assert (switch_gap == 4'd3) else $error("visit switch took %0d cycles", switch_gap + 4'd2);
+      assert (switch_gap == 4'd3) else $error("visit switch took %0d cycles", {1'b0, switch_gap} + 5'd2);
     if (!reset && advance && read_valid && (read_cycle == read_cycles + 8'd3) && slot_valid && slot_enabled
         && run_near_end && !abort_run && !abort_read && !eng_lost_all)
       assert (slot_start) else $error("checked context did not start");
diff --git a/tb/rake_tb.sv b/tb/rake_tb.sv
index eb0b878..d7e5fad 100644
--- a/tb/rake_tb.sv
+++ b/tb/rake_tb.sv
@@ -174,6 +174,8 @@ module rake_tb;
     if (!rst_n) begin
       reset_age++;
       run_age = 0;
+      sym_stall_chips = 0;
+      sym_beats_since_stall = 0;
       sym_pending = 0;
       rpt_pending = 0;
       if (reset_age > 3 && (smp_ready !== 1'b0 || sym_valid !== 1'b0 || rpt_valid !== 1'b0))
@@ -187,7 +189,14 @@ module rake_tb;
         bench.fail("symbol beat withdrawn or changed before its transfer");
       if (rpt_pending && (rpt_valid !== 1'b1 || rpt_data !== rpt_pending_data))
         bench.fail("report beat withdrawn or changed before its transfer");
-      if (sym_valid === 1'b1 && sym_ready) bench.check_symbol(sym_data);
+      if (!sym_ready) begin
+        sym_stall_chips = chips_accepted;
+        sym_beats_since_stall = 0;
+      end
+      if (sym_valid === 1'b1 && sym_ready) begin
+        sym_beats_since_stall++;
+        bench.check_symbol(sym_data);
+      end
       if (rpt_valid === 1'b1 && rpt_ready) bench.check_report(rpt_data);
       sym_pending = sym_valid === 1'b1 && !sym_ready;
       sym_pending_data = sym_data;
@@ -224,6 +233,7 @@ module rake_tb;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     void'($value$plusargs("ahb_gap=%d", ahb_gap));
+    void'($value$plusargs("id_version=%d", id_version));
     ahb_trace = $test$plusargs("ahb_trace");
     epoch_seed = bench.mix(seed);
     bench.reset_profiles();
@@ -244,6 +254,8 @@ module rake_tb;
         bench.run_ahead();
         bench.restart();
         bench.run_report_wait();
+        bench.restart();
+        bench.run_dwell_ahead();
       end
       "report_wait": bench.run_report_wait();
       "resets": bench.run_resets();
diff --git a/tb/rake_tb_check.svh b/tb/rake_tb_check.svh
index 331b4be..880d339 100644
--- a/tb/rake_tb_check.svh
+++ b/tb/rake_tb_check.svh
@@ -184,6 +184,12 @@ function automatic void check_symbol(bit [63:0] beat);
     if (!finger_next_visit(c)) return;
   expect_beat = expected_symbols[key].pop_front();
   finger_symbols[c]++;
+
+  // A beat that follows more beats than the engine can hold since the symbol stream last stopped was dumped after
+  // that stop. A visit is aborted once its position is 1,017 chips behind, so none of its dumps can come later.
+  if (sym_beats_since_stall > SYMBOL_BEATS_HELD && sym_stall_chips - finger_chip_before[c] > 1024)
+    fail($sformatf("context %0d lane %0d: visit at chip %0d dumped with %0d chips written, on overwritten chips", c,
+                   lane, finger_chip_before[c], sym_stall_chips));
   if (beat[15:0] == 16'h7FFF || beat[31:16] == 16'h7FFF) saturated_high++;
   if (beat[15:0] == 16'h8000 || beat[31:16] == 16'h8000) saturated_low++;
   finger_correlations += 1 << context_profile[c].log2sf[lane];
diff --git a/tb/rake_tb_host.svh b/tb/rake_tb_host.svh
index ca6d0e9..4b93531 100644
--- a/tb/rake_tb_host.svh
+++ b/tb/rake_tb_host.svh
@@ -437,9 +437,9 @@ endtask
 // END OF RUN CHECKS
 
 // Every armed context against what the chips written allow: no missing symbols or reports, no context ready
-// and left unrun, enable and lost flags as expected. Then up to word_checks fingers are disabled and their words,
-// and those of finished windows, are read back.
-task automatic check_contexts(int word_checks = 8);
+// and left unrun, enable and lost flags as expected. Then up to word_checks fingers from context first_checked on
+// are disabled and their words, and those of finished windows, are read back.
+task automatic check_contexts(int word_checks = 8, int first_checked = 0);
   bit [31:0] enables[8];
   bit [31:0] losts[8];
   int        chosen[$];
@@ -474,7 +474,7 @@ task automatic check_contexts(int word_checks = 8);
         fail($sformatf("context %0d is ready at chip %0d (%0d written) but was not run", c, finger_chip[c],
                        chips_accepted));
       if (context_on[c] != enabled) fail($sformatf("context %0d enable reads %0d", c, enabled));
-      if (!context_loose[c] && chosen.size() < word_checks) chosen.push_back(c);
+      if (!context_loose[c] && c >= first_checked && chosen.size() < word_checks) chosen.push_back(c);
     end else begin
       window_c w;
       w = window_now[c];
@@ -518,12 +518,12 @@ task automatic check_contexts(int word_checks = 8);
 endtask
 
 // Stop the stream, release both sinks, wait until nothing moves, then check every context.
-task automatic finish_run(int word_checks = 8);
+task automatic finish_run(int word_checks = 8, int first_checked = 0);
   stream_stop = chips_accepted;
   sym_ready_percent = 100;
   rpt_ready_percent = 100;
   sym_hold = 0;
   rpt_hold = 0;
   wait_quiet();
-  check_contexts(word_checks);
+  check_contexts(word_checks, first_checked);
 endtask
diff --git a/tb/rake_tb_runs.svh b/tb/rake_tb_runs.svh
index 7282b16..9652115 100644
--- a/tb/rake_tb_runs.svh
+++ b/tb/rake_tb_runs.svh
@@ -15,7 +15,8 @@ endfunction
 task automatic read_lanes();
   bit [31:0] id;
   reg_read(ID, id);
-  if (id[31:8] !== 24'h5241_01) fail($sformatf("ID reads 0x%08h", id));
+  if (id[31:8] !== {16'h5241, 8'(id_version)})
+    fail($sformatf("ID reads 0x%08h, expected version %0d in bits 15:8", id, id_version));
   lanes = int'(id[7:0]);
   if (lanes < 12 || lanes > 20) begin
     fail($sformatf("ID gives %0d lanes", lanes));
@@ -422,6 +423,16 @@ task automatic run_wcdma_fingers();
   set_lane(p, 3, 6, 7, 0);
   set_lane(p, lanes - 1, 4, 12, 2);
   program_profile(2, p);
+  // two and three lanes at SF 4, for the fingers that take turns
+  p = new();
+  set_lane(p, 0, 2, 1, 0);
+  set_lane(p, 1, 2, 3, 1);
+  program_profile(5, p);
+  p = new();
+  set_lane(p, 0, 2, 2, 0);
+  set_lane(p, 1, 2, 1, 1);
+  set_lane(p, 2, 2, 3, 2);
+  program_profile(6, p);
   // Every lane at SF 512 in three profiles, with code numbers whose bits differ from those one, two and four
   // places away, so that a reversal over a wrong length shows.
   patterns = '{9'h155, 9'h199, 9'h0F0};
@@ -491,6 +502,30 @@ task automatic run_wcdma_fingers();
   check_order(members, "group round robin", start);
   finish_run(4);
   scenario_end();
+
+  // Lanes at SF 4 dump faster than the symbol stream takes them, so the array holds near the end of each visit
+  // while the pick goes on. Each finger is then picked again while its own visit ends and the other finger's
+  // reads have begun.
+  scenario_begin("two lagging fingers of two SF 4 lanes on one antenna taking turns");
+  base = chips_accepted;
+  prepare_cell_finger(50, 5, 0, 3, base - 560, 0);
+  prepare_cell_finger(51, 5, 0, 3, base - 567, 1);
+  enable_context(50);
+  enable_context(51);
+  wait_quiet();
+  $display("SF 4 pair on one antenna: visits %0d and %0d", finger_visits[50], finger_visits[51]);
+  finish_run(2, 50);
+  scenario_end();
+
+  scenario_begin("two lagging fingers of three SF 4 lanes on both antennas taking turns");
+  prepare_cell_finger(52, 6, 0, 3, base - 560, 2);
+  prepare_cell_finger(53, 6, 1, 3, base - 551, 3);
+  enable_context(52);
+  enable_context(53);
+  wait_quiet();
+  $display("SF 4 pair on both antennas: visits %0d and %0d", finger_visits[52], finger_visits[53]);
+  finish_run(2, 52);
+  scenario_end();
 endtask
 
 task automatic run_cdma_fingers();
@@ -887,8 +922,12 @@ endtask
 task automatic run_backpressure();
   profile_c  p;
   bit [31:0] status;
+  bit [31:0] entry;
   longint    start;
   longint    w0;
+  longint    hold_start;
+  longint    first_lost;
+  int        hold_checks;
 
   scenario_begin("backpressure on both output streams");
   cell_setup(0, 9000, 30);
@@ -931,24 +970,67 @@ task automatic run_backpressure();
   held_seen = 0;
   stream(w0 + 300 + 1400, 1);
   start = cycle;
+  hold_start = 0;
+  hold_checks = 0;
+  first_lost = 0;
+
+  // The SF 64 lanes dump in the last despread cycle of a visit, so the array holds on the symbols of a visit that
+  // has ended, and no visit is left whose loss could end the hold. A finger armed 1,000 chips ahead when the hold is
+  // first seen stays short of the lost range throughout, so only the limit on holds of 1,024 chips can mark it lost.
   while (chips_accepted < w0 + 300 + 1400) begin
     reg_read(STATUS, status);
-    if (status[2]) held_seen = 1;
+    if (status[2] && !held_seen) begin
+      held_seen = 1;
+      hold_start = chips_accepted;
+      arm_cell_finger(20, 3, 0, 1, hold_start + 1000, 0);
+      $display("hold: array held at write pointer %0d, context 20 armed at chip %0d with distance %0d", hold_start,
+               hold_start + 1000, distance(chips_accepted, hold_start + 1000));
+    end
+    if (held_seen && !status[2] && hold_checks == 0) begin
+      fail($sformatf("the array held for %0d chips only", chips_accepted - hold_start));
+      hold_checks = 3;
+    end
+    if (held_seen && hold_checks == 0 && chips_accepted >= hold_start + 990) begin
+      reg_read(context_address(20), entry);
+      $display("hold: context 20 reads enable %0d lost %0d after %0d chips of hold", entry[0], entry[1],
+               chips_accepted - hold_start);
+      if (entry[1:0] != 2'b01)
+        fail($sformatf("context 20 should wait before 1,024 chips of hold: enable %0d lost %0d", entry[0],
+                       entry[1]));
+      hold_checks = 1;
+    end
+    if (hold_checks == 1 && first_lost == 0) begin
+      reg_read(context_address(20), entry);
+      if (entry[1]) begin
+        first_lost = chips_accepted - hold_start;
+        $display("hold: context 20 first reads lost after %0d chips of hold", first_lost);
+      end
+    end
+    if (hold_checks == 1 && chips_accepted >= hold_start + 1064) begin
+      reg_read(context_address(20), entry);
+      $display("hold: context 20 reads enable %0d lost %0d after %0d chips of hold, distance %0d", entry[0],
+               entry[1], chips_accepted - hold_start, distance(chips_accepted, hold_start + 1000));
+      if (position_lost(chips_accepted, hold_start + 1000)) fail("context 20 is lost by its distance");
+      if (entry[1:0] != 2'b10)
+        fail($sformatf("context 20 should be lost and disabled after 1,024 chips of hold: enable %0d lost %0d",
+                       entry[0], entry[1]));
+      hold_checks = 2;
+    end
     if (cycle - start > 40000) begin
       fail("chips stopped while the symbol stream was held");
       break;
     end
   end
   if (!held_seen) fail("STATUS never showed the array held");
-  for (int f = 0; f < 3; f++) begin
-    context_loose[9 + f] = 1;
-    context_expect_lost[9 + f] = 1;
-    context_on[9 + f] = 0;
-  end
+  else if (hold_checks < 2)
+    fail($sformatf("the hold began too late to pass 1,024 chips: %0d chips of hold", chips_accepted - hold_start));
+  for (int f = 0; f < 3; f++) expect_lost(9 + f);
+  expect_lost(20);
   sym_hold = 0;
   wait_quiet();
   check_contexts(0);
   for (int f = 0; f < 3; f++) reg_expect(context_address(9 + f), 32'h2, 32'h403);
+  reg_expect(context_address(20), 32'h2, 32'h403);
   scenario_end();
 
   // Short spreading factors hold the array in the middle of a visit. The lone finger is picked again while it runs.
@@ -1052,6 +1134,179 @@ task automatic run_backpressure();
   wait_chips(w0 + 250);
   finish_run(1);
   scenario_end();
+
+  scenario_begin("ready finger not picked for more than 4,096 chips behind a chain of held visits");
+  held_chain();
+  scenario_end();
+
+  // Stops of 35 cycles with three lanes and of 22 with two hold the array in that cycle.
+  scenario_begin("lone finger lost while held in its last despread cycle, next visit reading");
+  lone_finger_held_at_switch(30, 3, 35);
+  lone_finger_held_at_switch(31, 2, 22);
+  scenario_end();
+
+  // A stop of 39 cycles holds the array in the last despread cycle of the first finger after the second finger's
+  // reads began. That visit switch never comes, and the second finger must go on.
+  scenario_begin("two fingers taking turns, the first lost while held in its last despread cycle");
+  pair_held_at_switch(32, 33, 1, 39, 300);
+  scenario_end();
+
+  // With two lanes and a stop of 22 cycles the first finger is lost with its own next visit at its first read, and
+  // the second three cycles later at the first read of its visit.
+  scenario_begin("two fingers at one chip, both lost while held");
+  pair_held_at_switch(34, 35, 2, 22, 900);
+  scenario_end();
+endtask
+
+function automatic void expect_lost(int c);
+  context_loose[c] = 1;
+  context_expect_lost[c] = 1;
+  context_on[c] = 0;
+endfunction
+
+task automatic disable_all();
+  for (int c = 0; c < 256; c++) if (context_on[c]) disable_context(c);
+  wait_quiet();
+endtask
+
+// A lone finger of SF 4 lanes about 900 chips behind runs back to back, picked again while each visit runs. The
+// symbol stream stops a set number of cycles after its first symbol, which holds the array in the last despread
+// cycle of a visit once the sample reads of the next have begun. The chips then pass its position by 1,017, so it
+// is lost while held. Its word must keep the state from before the lost visit.
+task automatic lone_finger_held_at_switch(int c, int lane_count, int stop_cycles);
+  profile_c p;
+  longint   w0;
+
+  disable_all();
+  p = new();
+  for (int k = 0; k < lane_count; k++) set_lane(p, k, 2, 3 * k + 1, k);
+  program_profile(4, p);
+  w0 = chips_accepted;
+  arm_cell_finger(c, 4, 0, 2, w0 - 900, 1);
+  wait_visits(c, 1);
+  wait_cycles(stop_cycles);
+  sym_hold = 1;
+  stream(w0 + 200, 1);
+  wait_lost(c);
+  sym_hold = 0;
+  expect_lost(c);
+  wait_quiet();
+  check_contexts(0);
+  check_lost_word(c, lane_count);
+endtask
+
+// An aborted visit drops at least its last dump, so the last visit seen was the lost one when some of its symbols
+// never came, and otherwise the lost visit sent none.
+task automatic check_lost_word(int c, int lane_count);
+  bit [127:0] w;
+  bit [127:0] expect_word;
+  expect_word = finger_word(c);
+  for (int k = 0; k < lane_count; k++)
+    if (expected_symbols[32 * c + k].size() != 0)
+      expect_word = word_pack(finger_cs_before[c], 12'(finger_chip_before[c]), 2'(finger_phase[c]), 1'b0, 28'h0,
+                              context_spare[c]);
+  read_word(c, w);
+  if (w !== expect_word)
+    fail($sformatf("context %0d word reads %h after its lost visit, expected the word before it, %h", c, w,
+                   expect_word));
+endtask
+
+// Two fingers of SF 4 lanes take turns, the first 900 chips behind on antenna 0 and the second on antenna 1. The
+// symbol stream stops a set number of cycles after the first finger's first symbol and the chips pass the first
+// finger's position by 1,017, so it is lost while held. A second finger 300 chips behind is not lost and must run
+// on once the stream is released. One armed at the same chip is lost in the next cycle or with the first.
+task automatic pair_held_at_switch(int first, int second, int lane_count, int stop_cycles, int second_behind);
+  profile_c   p;
+  longint     w0;
+  int         visits;
+  bit         both_lost;
+
+  disable_all();
+  p = new();
+  for (int k = 0; k < lane_count; k++) set_lane(p, k, 2, 3 * k + 1, k);
+  program_profile(4, p);
+  w0 = chips_accepted;
+  both_lost = second_behind + 400 > 1016;
+  prepare_cell_finger(first, 4, 0, 2, w0 - 900, 1);
+  prepare_cell_finger(second, 4, 1, 2, w0 - second_behind, 2);
+  enable_context(first);
+  enable_context(second);
+  wait_visits(first, 1);
+  wait_cycles(stop_cycles);
+  sym_hold = 1;
+  stream(w0 + 400, 1);
+  wait_lost(first);
+  if (both_lost) wait_lost(second);
+  visits = finger_visits[second];
+  sym_hold = 0;
+  expect_lost(first);
+  if (both_lost) expect_lost(second);
+  wait_quiet();
+  check_contexts(both_lost ? 0 : 1, second);
+  check_lost_word(first, lane_count);
+  if (both_lost) check_lost_word(second, lane_count);
+  else if (finger_visits[second] <= visits)
+    fail($sformatf("context %0d ran no visit after context %0d was lost", second, first));
+endtask
+
+// A chain of SF 4 fingers holds the array with the symbol stream stopped. Each link is lost by its distance while
+// held, and the next, 420 chips newer, was picked at its start and holds in turn. Finger 60 is ready from the start
+// but later in round-robin order than every link, so no pick takes it until the last link starts, 4,730 chips
+// behind, where its position modulo 4,096 reads as 634 chips behind. It must end lost without running.
+task automatic held_chain();
+  profile_c  p;
+  longint    w0;
+  longint    position[10];
+  longint    stop;
+  bit [31:0] lost;
+  bit [31:0] seen;
+  int        armed;
+
+  disable_all();
+  p = new();
+  for (int k = 0; k < 3; k++) set_lane(p, k, 2, 3 * k + 1, k);
+  program_profile(4, p);
+  p = new();
+  for (int k = 0; k < 3; k++) set_lane(p, k, 2, 3 * k + 2, k);
+  set_lane(p, 3, 9, 33, 0);
+  program_profile(7, p);
+
+  // first link held, second picked behind it, the waiting finger armed
+  w0 = chips_accepted;
+  for (int k = 0; k < 10; k++) position[k] = w0 - 597 + 420 * k;
+  sym_hold = 1;
+  arm_cell_finger(40, 4, 0, 2, position[0], 1);
+  wait_held();
+  arm_cell_finger(41, 4, 1, 2, position[1], 2);
+  arm_cell_finger(60, 7, 0, 3, w0 - 950, 0);
+
+  // Links are armed 1,000 chips ahead, and the stream is released 50 chips after the last link started.
+  stop = position[8] + 1017 + 50;
+  stream(stop, 1);
+  armed = 2;
+  seen = 0;
+  while (chips_accepted < stop) begin
+    if (armed < 10 && chips_accepted >= position[armed] - 1000) begin
+      arm_cell_finger(40 + armed, 4, armed % 2, 2, position[armed], 1 + armed % 3);
+      armed++;
+    end
+    reg_read(LOST + 16'h4, lost);
+    for (int c = 40; c <= 60; c++)
+      if (lost[c % 32] && !seen[c % 32]) begin
+        $display("chain: context %0d seen lost with %0d chips written, %0d after the first link started", c,
+                 chips_accepted, chips_accepted - w0);
+        seen[c % 32] = 1;
+      end
+  end
+  wait_cycles(100);
+  sym_hold = 0;
+  for (int k = 0; k < 9; k++) expect_lost(40 + k);
+  expect_lost(60);
+  wait_quiet();
+  check_contexts(0);
+  if (finger_visits[60] != 0)
+    fail($sformatf("context 60 ran %0d visits from chip %0d, %0d chips behind when the chain ended",
+                   finger_visits[60], w0 - 950, stop - w0 + 950));
 endtask
 
 // CONTEXTS ARMED AHEAD
@@ -1302,6 +1557,84 @@ task automatic run_ahead();
   scenario_end();
 endtask
 
+// A window word committed at dwell 1 over drop marks that keep only the first and the last group. The first group
+// runs 93 chips behind the write pointer, and the last lies 240 chips further on, ahead of it. The window must
+// wait there, enabled and not lost, and its word must name the last group as the next visit.
+task automatic run_dwell_ahead();
+  profile_c   p;
+  profile_c   plan_profile;
+  window_c    plan;
+  int         last;
+  int unsigned top;
+  int         kept[2];
+  longint     anchor;
+  bit [27:0]  progress;
+  bit [127:0] armed;
+  bit [127:0] w;
+  bit [31:0]  entry;
+
+  // paths on offset 4 of the first group and of the last
+  last = (480 + lanes - 1) / lanes;
+  cell_setup(0, 20000, 30);
+  add_path(0, 8, 24);
+  add_path(0, 2 * (lanes * last + 4), 24);
+  ensure_chips(3000);
+
+  // The screen keeps what the paths give and drops every group between them.
+  p = search_profile(6, last + 1, 2, 1, 1, 1, 0);
+  plan_profile = p.copy();
+  plan_profile.dwells = 1;
+  plan = new(lanes, plan_profile, 0, 0, 80, 300, 0, cell_at(300));
+  plan.run();
+  top = 0;
+  for (int h = lanes; h < lanes * last; h++) if (plan.energy[h] > top) top = plan.energy[h];
+  p.threshold[0] = top + 1;
+  kept = '{0, 0};
+  for (int k = 0; k < lanes; k++) begin
+    if (plan.energy[k] > top) kept[0]++;
+    if (plan.energy[lanes * last + k] > top) kept[1]++;
+  end
+  $display("ahead: the screen keeps %0d hypotheses of group 0 and %0d of group %0d", kept[0], kept[1], last);
+  if (kept[0] == 0 || kept[1] == 0) fail("the planned screen drops the first or the last group");
+  program_profile(0, p);
+
+  scenario_begin("window committed at dwell 1 with its next group ahead of the write pointer");
+  fill(1200);
+  arm_window(80, 0, 0, 0, 300, 0);
+  wait_window(80);
+  check_hypotheses(80, 8);
+
+  anchor = chips_accepted - 93;
+  write_context_entry(81, 0, 0, 0);
+  kind[81] = WINDOW;
+  context_profile[81] = profiles[0].copy();
+  context_antenna[81] = 0;
+  context_base[81] = 0;
+  context_loose[81] = 0;
+  context_expect_lost[81] = 0;
+  context_spare[81] = spare_bits(81);
+  window_now[81] = null;
+  armed = word_pack(cell_at(anchor), 12'(anchor), 2'(0), 1'b1, window_progress(0, 0, 1, 0, 0), context_spare[81]);
+  write_word(81, armed);
+  enable_context(81);
+  wait_cycles(1500);
+  reg_read(context_address(81), entry);
+  if (entry[1:0] != 2'b01 || entry[10])
+    fail($sformatf("window 81 should wait for group %0d at write pointer %0d: enable %0d lost %0d busy %0d", last,
+                   chips_accepted % 4096, entry[0], entry[1], entry[10]));
+
+  // The host stops the window before its last group's chips arrive.
+  disable_context(81);
+  wait_idle();
+  progress = window_progress(0, last, 1, 0, 0);
+  progress[27:26] = armed[127:126];
+  read_word(81, w);
+  if (w !== word_pack(cell_at(anchor), 12'(anchor), 2'(0), 1'b1, progress, armed))
+    fail($sformatf("window 81 word reads %h, expected group %0d of dwell 1 next", w, last));
+  finish_run(8);
+  scenario_end();
+endtask
+
 // REPORT WAITS
 
 task automatic wait_report_busy(int limit = 6000);
@@ -1443,6 +1776,45 @@ task automatic run_report_wait();
   wait_cycles(1500);
   finish_run(8);
   scenario_end();
+
+  scenario_begin("report held while the position passes 4,096 chips behind, the window is lost");
+  report_wait_past_wrap();
+  scenario_end();
+endtask
+
+// A window that waits behind its own report with its ready bit set while its position passes 4,096 chips behind,
+// where the distance modulo 4,096 reads as 600 chips behind. It must be lost by the time the report is read,
+// and must not run on the chips that now fill its place in the buffer.
+task automatic report_wait_past_wrap();
+  window_c    held;
+  longint     w0;
+  longint     position;
+  bit [127:0] w;
+  bit [127:0] expect_word;
+
+  w0 = chips_accepted;
+  rpt_hold = 1;
+  arm_window(75, 1, 0, 0, w0 - 1000, 1);
+  held = window_now[75];
+  position = held.end_anchor;
+  wait_report_busy();
+  wait_cycles(200);
+  expect_waiting(75);
+  stream(position + 4096 + 600, 1);
+  wait_chips(stream_stop);
+  wait_cycles(1500);
+  $display("report_wait: window 75 waits at chip %0d, %0d chips written, %0d behind", position % 4096,
+           chips_accepted, chips_accepted - position);
+  release_report(75);
+  expect_lost(75);
+  window_now[75] = null;
+  wait_lost(75, 5000);
+  wait_quiet();
+  reg_expect(context_address(75), 32'h2, 32'h403);
+  expect_word = held.end_word(window_word(75, held));
+  read_word(75, w);
+  if (w !== expect_word) fail($sformatf("window 75 word reads %h after its loss, expected %h", w, expect_word));
+  finish_run(8);
 endtask
 
 // RESETS
@@ -1579,7 +1951,7 @@ task automatic run_resets();
   repeat (10) @(posedge hclk);
   reg_expect(WRITE_POINTER, 32'h0);
   reg_expect(ENABLE, 32'h0);
-  reg_expect(ID, {24'h5241_01, 8'(lanes)});
+  reg_expect(ID, {16'h5241, 8'(id_version), 8'(lanes)});
   scenario_end();
 
   // The fabric reset falls at several points of a read that the core serves, some of them after the core has taken
@@ -1635,7 +2007,7 @@ task automatic run_resets();
       end
     join
     repeat (12) @(posedge hclk);
-    reg_expect(ID, {24'h5241_01, 8'(lanes)});
+    reg_expect(ID, {16'h5241, 8'(id_version), 8'(lanes)});
   end
   scenario_end();
 
@@ -1661,7 +2033,7 @@ task automatic run_resets();
   if (smp_ready !== 1'b1) fail("with test_mode low, rst_n reset the core without its synchronizer");
   wait_cycles(40);
   reg_expect(WRITE_POINTER, 32'h0);
-  reg_expect(ID, {24'h5241_01, 8'(lanes)});
+  reg_expect(ID, {16'h5241, 8'(id_version), 8'(lanes)});
   scenario_end();
 endtask
 
@@ -1680,6 +2052,7 @@ task automatic run_registers();
   bit [15:0]   holes[$];
 
   scenario_begin("reset values and field masks");
+  reg_expect(ID, {16'h5241, 8'(id_version), 8'(lanes)});
   reg_expect(CONTROL, 32'h0);
   reg_expect(STATUS, 32'h1);
   reg_expect(WRITE_POINTER, 32'h0);
diff --git a/tb/rake_tb_state.svh b/tb/rake_tb_state.svh
index 339e9e2..14d0846 100644
--- a/tb/rake_tb_state.svh
+++ b/tb/rake_tb_state.svh
@@ -69,6 +69,9 @@ longint      finger_visit_count = 0;
 longint      saturated_high = 0;
 longint      saturated_low = 0;
 longint      visit_cycle[256][$];                                                   // first symbol of each visit
+longint      sym_stall_chips = 0;                                                   // written at the last stop
+longint      sym_beats_since_stall = 0;
+localparam int SYMBOL_BEATS_HELD = 128;                                             // above FIFO and dump registers
 
 // REGISTER MAP
 
@@ -86,6 +89,7 @@ localparam bit [15:0] HYP1 = 16'h0068;
 localparam bit [15:0] BUSY = 16'h0100;
 localparam bit [15:0] ENABLE = 16'h0120;
 localparam bit [15:0] LOST = 16'h0140;
+int                   id_version = 2;                                               // ID[15:8], +id_version
 
 // AHB-LITE MANAGER
 
