diff --git a/design.json b/design.json
index 87c9a8e..a49c51c 100644
--- a/design.json
+++ b/design.json
@@ -52,11 +52,11 @@
     "seconds": 4,
     "plusargs": [
       "+test=workload",
-      "+test=latency",
+      "+test=latency+appends",
       "+test=grants+sparse",
       "+test=fill+banks",
-      "+test=order+hot",
-      "+test=refill+burst",
+      "+test=order+hot+quick",
+      "+test=refill+burst+switch",
       "+test=config+parity",
       "+test=reset_core",
       "+test=reset_timer",
diff --git a/rtl/pifo_bucket.sv b/rtl/pifo_bucket.sv
index b6fb4f3..e8aabff 100644
--- a/rtl/pifo_bucket.sv
+++ b/rtl/pifo_bucket.sv
@@ -327,6 +327,13 @@ module pifo_bucket #(
     logic [10:0] link_cell  [2];
     logic [10:0] link_next  [2];
     logic [51:0] link_elem  [2];
+    logic [1:0]  link_back;
+    logic [1:0]  link_done;
+    logic [1:0]  link_hit;
+    logic        new_hit;
+    logic        read_written;
+    logic [10:0] written_next;
+    logic [51:0] written_elem;
     logic        sweep_write;
     logic [63:0] sweep_word;
     logic [7:0]  sweep_hold;
@@ -349,6 +356,13 @@ module pifo_bucket #(
     logic [6:0]  active_word;
     logic [10:0] active_head   [4];
     logic [3:0]  active_dirty;
+    logic        quick_valid;
+    logic        quick_dirty;
+    logic        quick_left;
+    logic        quick_multi;
+    logic        quick_shared;
+    logic [8:0]  quick_bucket;
+    logic [10:0] quick_head;
     logic        ahead_valid   [2];
     logic        ahead_loading [2];
     logic [6:0]  ahead_word    [2];
@@ -426,6 +440,7 @@ module pifo_bucket #(
     logic        stage_live;
     logic        cached_active;
     logic [1:0]  cached_ahead;
+    logic        cached_quick;
     logic        head_fresh;
     logic        tail_fresh;
 
@@ -459,10 +474,13 @@ module pifo_bucket #(
     assign cached_active   = active_valid & (active_word == stage_word);
     assign cached_ahead[0] = ahead_valid[0] & ~ahead_loading[0] & (ahead_word[0] == stage_word);
     assign cached_ahead[1] = ahead_valid[1] & ~ahead_loading[1] & (ahead_word[1] == stage_word);
+    assign cached_quick    = quick_valid & quick_dirty & (quick_bucket == stage_bucket);
     assign stage_tail      = table_tail;
 
     always_comb begin
-        if (cached_active) begin
+        if (cached_quick) begin
+            stage_head = quick_head;
+        end else if (cached_active) begin
             stage_head = active_head[stage_lane];
         end else if (cached_ahead[0]) begin
             stage_head = ahead_head[0][stage_lane];
@@ -520,9 +538,15 @@ module pifo_bucket #(
     logic        loading_list;
     logic        head_known;
 
+    logic [1:0]  link_open;
+
+    // A slot whose link is written in this cycle takes the next append at
+    // once, so two slots keep one append a cycle going.
     assign needs_link     = ~stage_push & stage_live;
-    assign link_free      = ~link_valid[0] | ~link_valid[1];
-    assign link_slot      = link_valid[0];
+    assign link_open[0]   = ~link_valid[0] | link_done[0];
+    assign link_open[1]   = ~link_valid[1] | link_done[1];
+    assign link_free      = |link_open;
+    assign link_slot      = ~link_open[0];
     assign engine_on_list = (read_back & (read_bucket == stage_bucket))
                           | (read_waiting & (waiting_bucket == stage_bucket));
     assign engine_on_tail = (read_back & (read_cell == stage_tail)) |
@@ -621,13 +645,28 @@ module pifo_bucket #(
     logic         preempted;
     logic         left_valid;
     logic [6:0]   left_word;
+    logic [127:0] quick_words;
+    logic [3:0]   quick_lanes;
+    logic         quick_others;
+
+    // A quick list masks its word only while no other list of the word is
+    // occupied, so a second list there is found as any list below.
+    assign quick_lanes  = 4'b0001 << quick_bucket[1:0];
+    assign quick_others = quick_shared;
+
+    always_comb begin
+        for (int w = 0; w < 128; w++) begin
+            quick_words[w] = (quick_valid | quick_left) & (quick_bucket[8:2] == 7'(w));
+        end
+    end
 
     always_comb begin
         for (int w = 0; w < 128; w++) begin
             held_words[w]  = (active_valid & (active_word == 7'(w)))
                            | (ahead_valid[0] & (ahead_word[0] == 7'(w)))
                            | (ahead_valid[1] & (ahead_word[1] == 7'(w)))
-                           | (left_valid & (left_word == 7'(w)));
+                           | (left_valid & (left_word == 7'(w)))
+                           | (quick_words[w] & ~quick_others);
             below_words[w] = above_valid & (7'(w) < above_word);
         end
     end
@@ -672,6 +711,11 @@ module pifo_bucket #(
             back_next     = new_word[62:52];
             back_bypassed = 1'b1;
         end
+        if (read_written) begin
+            back_elem     = written_elem;
+            back_next     = written_next;
+            back_bypassed = 1'b1;
+        end
         for (int e = 0; e < 2; e++) begin
             if (link_valid[e] && link_cell[e] == read_cell) begin
                 back_next     = link_next[e];
@@ -698,14 +742,36 @@ module pifo_bucket #(
     logic [3:0]  stage_here;
     logic [3:0]  lane_single;
 
+    logic        follow_active;
+    logic        follow_quick;
+    logic        quick_stage;
+    logic        quick_single;
+    logic        quick_ok;
+    logic        quick_pick;
+
+    assign follow_active = read_follow & (read_bucket[8:2] == active_word);
+    assign follow_quick  = read_follow & (read_bucket == quick_bucket);
+
     for (genvar l = 0; l < 4; l++) begin : g_lane
         assign stage_here[l]  = stage_valid & (stage_bucket == {active_word, 2'(l)});
         assign lane_single[l] = ~active_multi[l] & ~stage_here[l]
-                              & ~(read_follow & (read_bucket[1:0] == 2'(l)));
+                              & ~(follow_active & (read_bucket[1:0] == 2'(l)));
         assign lane_ok[l]     = active_live[l] & ~(stage_here[l] & stage_push)
-                              & ~(read_follow & back_last & (read_bucket[1:0] == 2'(l)));
+                              & ~(follow_active & back_last & (read_bucket[1:0] == 2'(l)));
     end
 
+    // Quick list
+    // A list that becomes occupied below the engine, in a word with no other
+    // occupied list, is read from the head that its commit wrote, ahead of
+    // the active word and without a reload of the words held.
+    assign quick_stage  = stage_valid & (stage_bucket == quick_bucket);
+    assign quick_single = ~quick_multi & ~quick_stage & ~follow_quick;
+    // The choice of the quick list is made from flops and the pointer stage,
+    // so the returning word only enables the read. A followed quick list that
+    // drains costs the cycle in which its last element returns.
+    assign quick_pick   = quick_valid & ~gap & ~(quick_stage & stage_push);
+    assign quick_ok     = quick_pick & ~(follow_quick & back_last);
+
     always_comb begin
         lane_found = 1'b0;
         lane_pick  = 2'd0;
@@ -720,17 +786,22 @@ module pifo_bucket #(
     // The next read is chosen from the returning word in the same cycle, so
     // one list is followed at one element a cycle. This path runs from the
     // bank outputs to the bank addresses.
-    assign issue_new = ~read_waiting & want & active_valid & ~preempted & lane_found & ~push_pending;
+    assign issue_new = ~read_waiting & want & ~push_pending
+                     & (quick_pick ? quick_ok : (active_valid & ~preempted & lane_found));
     assign issue     = read_waiting | issue_new;
 
     always_comb begin
         issue_cell    = waiting_cell;
         issue_bucket  = waiting_bucket;
         issue_settled = waiting_settled;
-        if (!read_waiting) begin
+        if (!read_waiting && quick_pick) begin
+            issue_bucket  = quick_bucket;
+            issue_settled = quick_single;
+            issue_cell    = follow_quick ? back_next : quick_head;
+        end else if (!read_waiting) begin
             issue_bucket  = {active_word, lane_pick};
             issue_settled = lane_single[lane_pick];
-            if (read_follow && read_bucket[1:0] == lane_pick) begin
+            if (follow_active && read_bucket[1:0] == lane_pick) begin
                 issue_cell = back_next;
             end else begin
                 issue_cell = active_head[lane_pick];
@@ -791,8 +862,8 @@ module pifo_bucket #(
     logic [3:0]  settled_lanes;
 
     for (genvar l = 0; l < 4; l++) begin : g_emptied
-        assign drained_lanes[l] = drained & (read_bucket[1:0] == 2'(l));
-        assign settled_lanes[l] = settle_now & (lane_pick == 2'(l));
+        assign drained_lanes[l] = drained & (read_bucket == {active_word, 2'(l)});
+        assign settled_lanes[l] = settle_now & (issue_bucket == {active_word, 2'(l)});
     end
 
     assign live_after     = active_live & ~drained_lanes & ~settled_lanes;
@@ -801,8 +872,73 @@ module pifo_bucket #(
     assign can_leave      = leaving & ~(read_waiting & ~waiting_settled) & ~(read_follow & ~back_last);
     assign slot_ready     = ahead_valid[0] & ~ahead_loading[0];
     assign switch_words   = can_leave & (writeback_mask == 4'd0) & slot_ready;
-    assign drop_active    = can_leave & (writeback_mask == 4'd0) & preempted;
+    // The active word is dropped only after the quick list is given up, so no
+    // reload can take the quick list's word while the engine still holds it.
+    assign drop_active    = can_leave & (writeback_mask == 4'd0) & preempted & ~quick_valid;
     assign writeback      = can_leave & active_valid & (writeback_mask != 4'd0) & ~commit_heads;
+
+    // Quick list capture and release
+    // A quick list that a gap overtakes is given up once no read of it is in
+    // flight, after its changed head is written back.
+    logic        quick_capture;
+    logic        quick_done;
+    logic        quick_busy;
+    logic        quick_writeback;
+    logic        quick_release;
+
+    assign quick_capture   = live_set & ~quick_valid & ~gap & active_valid & (stage_word < active_word)
+                           & (live[4*stage_word +: 4] == 4'd0);
+    assign quick_done      = quick_valid & ((settle_now & (issue_bucket == quick_bucket))
+                                          | (drained & (read_bucket == quick_bucket)));
+    assign quick_busy      = (follow_quick & ~back_last)
+                           | (read_waiting & ~waiting_settled & (waiting_bucket == quick_bucket));
+    assign quick_writeback = quick_valid & quick_dirty & gap & ~quick_busy & ~commit_heads & ~writeback;
+    assign quick_release   = quick_valid & gap & ~quick_busy & (~quick_dirty | quick_writeback);
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            quick_valid  <= 1'b0;
+            quick_dirty  <= 1'b0;
+            quick_left   <= 1'b0;
+            quick_multi  <= 1'b0;
+            quick_shared <= 1'b0;
+        end else begin
+            quick_left <= quick_done | quick_release;
+            if (quick_done || quick_release) begin
+                quick_valid <= 1'b0;
+                quick_dirty <= 1'b0;
+            end else if (quick_capture) begin
+                quick_valid  <= 1'b1;
+                quick_dirty  <= 1'b0;
+                quick_multi  <= 1'b0;
+                quick_shared <= 1'b0;
+            end else begin
+                if (multi_set && stage_bucket == quick_bucket) begin
+                    quick_multi <= 1'b1;
+                end
+                if (live_set && stage_word == quick_bucket[8:2] && stage_bucket != quick_bucket) begin
+                    quick_shared <= 1'b1;
+                end
+                if (follow_quick && !back_last) begin
+                    quick_dirty <= 1'b1;
+                end
+                if (commit_heads && quick_valid && stage_bucket == quick_bucket) begin
+                    quick_dirty <= 1'b0;
+                end
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (quick_capture) begin
+            quick_bucket <= stage_bucket;
+            quick_head   <= alloc_cell;
+        end else if (commit_heads && quick_valid && stage_bucket == quick_bucket) begin
+            quick_head <= alloc_cell;
+        end else if (follow_quick && !back_last) begin
+            quick_head <= back_next;
+        end
+    end
     // A push read of the queue head takes the head-table port first, because
     // no refill starts while the push is on its way.
     assign load_ahead     = candidate_valid & (~ahead_valid[1] | switch_words)
@@ -884,6 +1020,7 @@ module pifo_bucket #(
             search_held   <= 1'b1;
             read_back     <= 1'b0;
             read_waiting  <= 1'b0;
+            read_written  <= 1'b0;
             refill_valid  <= 1'b0;
             for (int s = 0; s < 2; s++) begin
                 ahead_valid[s]   <= 1'b0;
@@ -916,7 +1053,7 @@ module pifo_bucket #(
                 if (writeback) begin
                     active_dirty <= 4'd0;
                 end
-                if (read_follow && !back_last) begin
+                if (follow_active && !back_last) begin
                     active_head[read_bucket[1:0]]  <= back_next;
                     active_dirty[read_bucket[1:0]] <= 1'b1;
                 end
@@ -928,6 +1065,7 @@ module pifo_bucket #(
 
             read_back    <= issue & issue_granted;
             read_waiting <= issue & ~issue_granted;
+            read_written <= issue & (new_hit | (|link_hit));
             refill_valid <= read_back;
         end
     end
@@ -953,6 +1091,13 @@ module pifo_bucket #(
         if (read_back) begin
             refill_elem <= back_elem;
         end
+        if (new_hit) begin
+            written_next <= new_word[62:52];
+            written_elem <= new_word[51:0];
+        end else begin
+            written_next <= link_hit[1] ? link_next[1] : link_next[0];
+            written_elem <= link_word[link_hit[1]][51:0];
+        end
     end
 
     // =========================================================================
@@ -977,6 +1122,11 @@ module pifo_bucket #(
         if (commit_heads) begin
             heads_write_next                  = 1'b1;
             heads_write_mask_next[stage_lane] = 1'b1;
+        end else if (quick_writeback) begin
+            heads_write_next      = 1'b1;
+            heads_write_word_next = quick_bucket[8:2];
+            heads_write_mask_next = quick_lanes;
+            heads_write_data_next = {4{pointer_lane(quick_head)}};
         end else if (writeback) begin
             heads_write_next      = 1'b1;
             heads_write_word_next = active_word;
@@ -1061,6 +1211,8 @@ module pifo_bucket #(
     logic [1:0]  tail_grant;
     logic [7:0]  tail_taken;
     logic [63:0] link_word   [2];
+    logic [1:0]  tail_back;
+    logic [51:0] tail_data;
     logic [7:0]  grant_fetch;
     logic [7:0]  grant_sweep_write;
     logic [7:0]  grant_sweep_read;
@@ -1078,7 +1230,7 @@ module pifo_bucket #(
             grant_link[k]        = 1'b0;
             link_pick[k]         = 1'b0;
             for (int e = 1; e >= 0; e--) begin
-                if (link_valid[e] && link_ready[e] && link_cell[e][2:0] == 3'(k)) begin
+                if (link_valid[e] && (link_ready[e] || link_back[e]) && link_cell[e][2:0] == 3'(k)) begin
                     grant_link[k] = ~grant_new[k] & ~grant_free[k] & ~grant_claim[k];
                     link_pick[k]  = 1'(e);
                 end
@@ -1087,7 +1239,11 @@ module pifo_bucket #(
         end
     end
 
-    assign issue_granted = ~busy[issue_cell[2:0]];
+    // A refill read of a cell that is written in the same cycle, with a new
+    // element or a link, takes the written word instead, so the engine does
+    // not lose a cycle at the tail of a list that is being appended.
+    assign new_hit       = new_valid & (new_cell == issue_cell);
+    assign issue_granted = ~busy[issue_cell[2:0]] | new_hit | (|link_hit);
 
     // One old-tail read a cycle, so a single return path serves both links
     for (genvar k = 0; k < 8; k++) begin : g_tail_taken
@@ -1097,7 +1253,10 @@ module pifo_bucket #(
 
     for (genvar e = 0; e < 2; e++) begin : g_tail_request
         assign tail_request[e] = link_valid[e] & ~link_ready[e] & ~link_sent[e];
-        assign link_word[e]    = element_word(link_next[e], link_elem[e]);
+        assign link_back[e]    = tail_back[e] & link_sent[e];
+        assign link_word[e]    = element_word(link_next[e], link_ready[e] ? link_elem[e] : tail_data);
+        assign link_hit[e]     = link_valid[e] & link_done[e] & (issue_cell == link_cell[e]);
+        assign link_done[e]    = grant_link[link_cell[e][2:0]] & (link_pick[link_cell[e][2:0]] == 1'(e));
     end
 
     assign tail_grant[0] = tail_request[0] & ~tail_taken[link_cell[0][2:0]];
@@ -1144,8 +1303,6 @@ module pifo_bucket #(
     end
 
     // Reads in flight
-    logic [1:0]  tail_back;
-    logic [51:0] tail_data;
     logic [7:0]  fetch_back;
     logic [7:0]  sweep_back;
 
diff --git a/tb/pifo_model.sv b/tb/pifo_model.sv
index 0587e84..0416ba3 100644
--- a/tb/pifo_model.sv
+++ b/tb/pifo_model.sv
@@ -153,6 +153,10 @@ package pifo_model_pkg;
     longint    reply_value[bit [7:0]];
     longint    reply_accept[bit [7:0]];
     longint    reply_cycle[bit [7:0]];
+    // Every reply in order, for runs that read one register in every cycle
+    bit [7:0]  log_addr[$];
+    longint    log_accept[$];
+    longint    log_value[$];
 
     // Parity registers
     bit        parity_dirty;
@@ -811,6 +815,9 @@ package pifo_model_pkg;
       reply_value[r.addr] = value;
       reply_accept[r.addr] = r.accept_cycle;
       reply_cycle[r.addr] = cycle;
+      log_addr.push_back(r.addr);
+      log_accept.push_back(r.accept_cycle);
+      log_value.push_back(value);
     endfunction
 
     function int replies_pending();
diff --git a/tb/pifo_tb.sv b/tb/pifo_tb.sv
index b452b5c..0b10709 100644
--- a/tb/pifo_tb.sv
+++ b/tb/pifo_tb.sv
@@ -148,6 +148,7 @@ module pifo_tb;
   localparam int GEN_HOTREF   = 3;
   localparam int GEN_SPARSE   = 4;
   localparam int GEN_SINGLE   = 5;
+  localparam int GEN_APPENDS  = 6;
 
   localparam longint FAR = 64'sd1 << 60;
 
@@ -199,8 +200,9 @@ module pifo_tb;
 
   // Sparse backlog: enqueues go round the top eight buckets, words 126 and 127.
   localparam int SPARSE_TOP_BUCKET = 504;
-  localparam int SPARSE_WARMUP     = 12;
+  localparam int RATE_WARMUP       = 12;
   localparam int SPARSE_WINDOW     = 150;
+  localparam int APPENDS_WINDOW    = 150;
 
   // ---------------------------------------------------------------------------
   // Time checks
@@ -301,6 +303,11 @@ module pifo_tb;
         sparse_turn++;
         elig_offset = -20;
       end
+      GEN_APPENDS: begin
+        rank = 16'(SPARSE_TOP_BUCKET + sparse_turn % 8);
+        sparse_turn++;
+        elig_offset = -20;
+      end
       default: begin
         case (rnd_profile)
           0: rank = 16'(rnd(65536));
@@ -1733,6 +1740,32 @@ module pifo_tb;
     end
   endtask
 
+  // Three appends on a full front array, the second with its pointer lanes
+  // inverted, each given time to settle. The count must read exactly 1 after
+  // the third and again after the drain.
+  task automatic pointer_injection(bit [15:0] first, bit [15:0] injected, bit [15:0] last);
+    fill_front();
+    push_element(first, -20);
+    wait_sent();
+    cycles(SETTLE_CYCLES);
+    write_and_wait(REG_PARITY_INJECT, 16'd2);
+    push_element(injected, -20);
+    wait_sent();
+    cycles(SETTLE_CYCLES);
+    read_and_wait(REG_PARITY_INJECT);
+    expect_value(REG_PARITY_INJECT, 0);
+    push_element(last, -20);
+    wait_sent();
+    cycles(SETTLE_CYCLES);
+    read_and_wait(REG_PARITY_ERRORS);
+    expect_value(REG_PARITY_ERRORS, 1);
+    drain();
+    cycles(QUIET_CYCLES);
+    read_and_wait(REG_PARITY_ERRORS);
+    expect_value(REG_PARITY_ERRORS, 1);
+    write_and_wait(REG_PARITY_ERRORS, 16'd0);
+  endtask
+
   task automatic run_parity();
     item_t x;
     item_t y;
@@ -1804,26 +1837,17 @@ module pifo_tb;
 
     // A tail alone. An append to an occupied bucket writes only its tail,
     // which the next append there reads and rewrites, so it counts once.
-    fill_front();
-    push_element(16'd100, -20);
-    wait_sent();
-    cycles(SETTLE_CYCLES);
-    write_and_wait(REG_PARITY_INJECT, 16'd2);
-    push_element(16'd100, -20);
-    wait_sent();
-    cycles(SETTLE_CYCLES);
-    read_and_wait(REG_PARITY_INJECT);
-    expect_value(REG_PARITY_INJECT, 0);
-    push_element(16'd100, -20);
-    wait_sent();
-    cycles(SETTLE_CYCLES);
-    read_and_wait(REG_PARITY_ERRORS);
-    expect_value(REG_PARITY_ERRORS, 1);
-    drain();
-    cycles(QUIET_CYCLES);
-    read_and_wait(REG_PARITY_ERRORS);
-    expect_value(REG_PARITY_ERRORS, 1);
-    write_and_wait(REG_PARITY_ERRORS, 16'd0);
+    pointer_injection(16'd100, 16'd100, 16'd100);
+
+    // The head of a quick list (specification, section 8.6). The front array
+    // is full, so no refill is wanted, and the engine holds the word of
+    // bucket 400. The append of rank 200 makes the quick list, in word 50,
+    // with its head and tail lanes inverted. The append of rank 240 then
+    // shows a list below the held words, so the engine gives the quick list
+    // up without writing its head, which it has not followed, and loads
+    // word 50 from the table, whose check counts the head lane once. No
+    // append reads the tail.
+    pointer_injection(16'd400, 16'd200, 16'd240);
 
     // More bad words than the count holds, each refilled once
     fill_front();
@@ -1853,60 +1877,90 @@ module pifo_tb;
   endtask
 
   // ---------------------------------------------------------------------------
-  // Run: sparse
+  // Runs: sparse and appends
   // ---------------------------------------------------------------------------
 
-  task automatic run_sparse();
-    int backlog;
+  task automatic wait_bucket_count(int count);
     int n;
-    real enq_interval;
-    real gnt_interval;
-
-    // One element in each table word above the full front array
-    fill_front();
-    backlog = 0;
-    for (int w = model.depth / 4; w < SPARSE_TOP_BUCKET / 4; w++) begin
-      push_element(16'(4 * w), -20);
-      backlog++;
-    end
-    wait_sent();
     n = 0;
     do begin
-      if (++n > 50) bench_abort($sformatf("BUCKET_COUNT never reached %0d", backlog));
+      if (++n > 50) bench_abort($sformatf("BUCKET_COUNT never reached %0d", count));
       cycles(4);
       read_and_wait(REG_BUCKET_COUNT);
-    end while (model.reply_value[REG_BUCKET_COUNT] != backlog);
+    end while (model.reply_value[REG_BUCKET_COUNT] != count);
+  endtask
 
-    // Grants by the scheduler rule and an enqueue offered in every cycle
+  // Grants by the scheduler rule and an enqueue offered in every cycle. The
+  // window opens after a warm-up from the first grant, and the FRONT_COUNT
+  // read that closes it shows that the array's starting entries did not hide
+  // a refill rate below the grant rate.
+  task automatic measure_rates(string name, int kind, int window);
+    int n;
+    real enq_interval;
+    real gnt_interval;
     sparse_turn = 0;
     first_grant = -1;
-    gen_kind = GEN_SPARSE;
+    gen_kind = kind;
     gap_pct = 0;
     sched_mode = SCHED_GREEDY;
     sched_pct = 100;
     slot1_pct = 0;
     n = 0;
-    while (first_grant < 0 || cyc < first_grant + SPARSE_WARMUP - 1) begin
+    while (first_grant < 0 || cyc < first_grant + RATE_WARMUP - 1) begin
       @(posedge clk);
       if (++n > 200) bench_abort("no grant on a full front array");
     end
     window_enq = 0;
     window_gnt = 0;
     window_on = 1'b1;
-    cycles(SPARSE_WINDOW);
+    cycles(window);
     window_on = 1'b0;
     gen_kind = GEN_OFF;
     read_and_wait(REG_FRONT_COUNT);
     expect_between(REG_FRONT_COUNT, model.threshold - 8, model.depth);
-    enq_interval = real'(SPARSE_WINDOW) / real'(window_enq > 0 ? window_enq : 1);
-    gnt_interval = real'(SPARSE_WINDOW) / real'(window_gnt > 0 ? window_gnt : 1);
-    $display("FIGURE sparse_enqueue_interval %.4f", enq_interval);
-    $display("FIGURE sparse_grant_interval %.4f", gnt_interval);
+    enq_interval = real'(window) / real'(window_enq > 0 ? window_enq : 1);
+    gnt_interval = real'(window) / real'(window_gnt > 0 ? window_gnt : 1);
+    $display("FIGURE %s_enqueue_interval %.4f", name, enq_interval);
+    $display("FIGURE %s_grant_interval %.4f", name, gnt_interval);
     if (enq_interval > 1.5 || gnt_interval > 1.5)
       model.fail($sformatf("one enqueue every %.3f cycles and one grant every %.3f, the specification's limit is 1.5",
                            enq_interval, gnt_interval));
     model.note($sformatf("window of %0d cycles from grant %0d: %0d enqueues, %0d grants, FRONT_COUNT %0d after it",
-                         SPARSE_WINDOW, first_grant, window_enq, window_gnt, model.reply_value[REG_FRONT_COUNT]));
+                         window, first_grant, window_enq, window_gnt, model.reply_value[REG_FRONT_COUNT]));
+  endtask
+
+  // One element in each table word above the full front array
+  task automatic sparse_backlog(output int backlog);
+    fill_front();
+    backlog = 0;
+    for (int w = model.depth / 4; w < SPARSE_TOP_BUCKET / 4; w++) begin
+      push_element(16'(4 * w), -20);
+      backlog++;
+    end
+  endtask
+
+  task automatic run_sparse();
+    int backlog;
+    sparse_backlog(backlog);
+    wait_sent();
+    wait_bucket_count(backlog);
+    measure_rates("sparse", GEN_SPARSE, SPARSE_WINDOW);
+  endtask
+
+  // Two elements in each of the top eight buckets, so that every append in
+  // the window links behind an old tail that has left the append pipeline.
+  task automatic run_appends();
+    int backlog;
+    sparse_backlog(backlog);
+    for (int round = 0; round < 2; round++) begin
+      for (int b = SPARSE_TOP_BUCKET; b < BUCKETS; b++) begin
+        push_element(16'(b), -20);
+        backlog++;
+      end
+    end
+    wait_sent();
+    wait_bucket_count(backlog);
+    measure_rates("appends", GEN_APPENDS, APPENDS_WINDOW);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1951,35 +2005,24 @@ module pifo_tb;
   // ---------------------------------------------------------------------------
   // The sparse workload with its hot bucket (241) inside the backlog, so that
   // the hot list empties and fills again below the words that the refill
-  // engine holds. The model checks the order, and the rates are only noted,
-  // because the specification lists this traffic as slower (section 19).
+  // engine holds.
 
   localparam int HOT_BUCKET = 241;
   localparam int HOT_WINDOW = 600;
 
   task automatic run_hot();
+    int backlog;
     fill_front();
-    for (int w = 50; w < SPARSE_TOP_BUCKET / 4; w++) push_element(16'(4 * w), -20);
+    backlog = 0;
+    for (int w = 50; w < SPARSE_TOP_BUCKET / 4; w++) begin
+      push_element(16'(4 * w), -20);
+      backlog++;
+    end
     wait_sent();
-    cycles(100);
-
+    wait_bucket_count(backlog);
     sparse_hot = HOT_BUCKET;
-    sparse_turn = 0;
-    first_grant = -1;
-    gen_kind = GEN_SPARSE;
-    gap_pct = 0;
-    sched_mode = SCHED_GREEDY;
-    sched_pct = 100;
-    slot1_pct = 0;
-    window_enq = 0;
-    window_gnt = 0;
-    window_on = 1'b1;
-    cycles(HOT_WINDOW);
-    window_on = 1'b0;
-    gen_kind = GEN_OFF;
+    measure_rates("hot", GEN_SPARSE, HOT_WINDOW);
     sparse_hot = SPARSE_TOP_BUCKET + 7;
-    model.note($sformatf("hot bucket %0d inside the backlog: %0d enqueues and %0d grants in %0d cycles",
-                         HOT_BUCKET, window_enq, window_gnt, HOT_WINDOW));
     drain();
   endtask
 
@@ -1987,6 +2030,356 @@ module pifo_tb;
     for (int offset = 0; offset < 4; offset++) refill_burst(offset);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Run: switch
+  // ---------------------------------------------------------------------------
+  // Specification, section 18.15. One element in each table word from
+  // DEPTH / 4 up, each appended while the pointer stage is otherwise idle,
+  // so that no list has held two elements. With THRESHOLD at 1 the front
+  // array is granted down to one entry, and a THRESHOLD write of DEPTH - 8
+  // then asks for 23 refills, one from each of 23 words in turn. FRONT_COUNT
+  // is read in every cycle after the write, and the first read that returns
+  // DEPTH - 8 must be sent at most SWITCH_LIMIT cycles after it. Five such
+  // bursts take the lists of words 8 to 122.
+
+  localparam int SWITCH_BURSTS = 5;
+  localparam int SWITCH_READS  = 40;
+  localparam int SWITCH_LIMIT  = 26;
+
+  task automatic refill_switch_burst(int burst);
+    int first;
+    int seen;
+    int rose;
+    longint write_at;
+    first = model.log_addr.size();
+    push_write(REG_THRESHOLD, 16'(model.depth - 8));
+    for (int k = 0; k < SWITCH_READS; k++) push_read(REG_FRONT_COUNT);
+    wait_replies();
+    write_at = model.reply_accept[REG_THRESHOLD];
+    seen = -1;
+    rose = -1;
+    for (int i = first; i < model.log_addr.size() && seen < 0; i++) begin
+      if (model.log_addr[i] == REG_FRONT_COUNT && model.log_value[i] > 1 && rose < 0)
+        rose = int'(model.log_accept[i] - write_at);
+      if (model.log_addr[i] == REG_FRONT_COUNT && model.log_value[i] >= model.depth - 8)
+        seen = int'(model.log_accept[i] - write_at);
+    end
+    if (seen < 0)
+      model.fail($sformatf("burst %0d: FRONT_COUNT below %0d in every read up to %0d cycles after the THRESHOLD write",
+                           burst, model.depth - 8, SWITCH_READS));
+    else if (seen > SWITCH_LIMIT)
+      model.fail($sformatf("burst %0d: FRONT_COUNT reached %0d in the read sent %0d cycles after the THRESHOLD write, the specification's limit is %0d",
+                           burst, model.depth - 8, seen, SWITCH_LIMIT));
+    model.note($sformatf("burst %0d: FRONT_COUNT above 1 in the read sent %0d cycles and %0d in the read sent %0d cycles after the THRESHOLD write",
+                         burst, rose, model.depth - 8, seen));
+  endtask
+
+  task automatic run_switch();
+    int backlog;
+    fill_front();
+    backlog = 0;
+    for (int w = model.depth / 4; w < 128; w++) begin
+      push_element(16'(4 * w + w % 4), -20);
+      wait_sent();
+      cycles(3);
+      backlog++;
+    end
+    wait_bucket_count(backlog);
+    write_and_wait(REG_THRESHOLD, 16'd1);
+    grant_exactly(model.depth - 1);
+    cycles(20);
+    for (int burst = 0; burst < SWITCH_BURSTS; burst++) begin
+      refill_switch_burst(burst);
+      write_and_wait(REG_THRESHOLD, 16'd1);
+      grant_exactly(model.depth - 9);
+      cycles(20);
+    end
+    write_and_wait(REG_THRESHOLD, 16'(model.reset_threshold()));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: quick
+  // ---------------------------------------------------------------------------
+  // The cases on the refill engine's words set THRESHOLD to 1, so the engine
+  // refills only into an empty front array and every refilled element is
+  // granted before the next one arrives. The grant order then shows the
+  // order in which the engine took the buckets.
+
+  localparam int BELOW_BUCKET  = 348;
+  localparam int QUICK_BUCKET  = 400;
+  localparam int ACTIVE_BUCKET = 440;
+  localparam int FILLER_WAIT   = 40;
+
+  // Grants on slot 0, one every three cycles, until count more are served
+  task automatic grant_exactly(int count);
+    longint target;
+    int n;
+    target = served + count;
+    n = 0;
+    sched_mode = SCHED_SCRIPT;
+    script_sel = 1'b0;
+    while (served < target) begin
+      script_go = 1'b1;
+      cycles(3);
+      if (++n > 4 * count + 40) bench_abort($sformatf("%0d grants not served", target - served));
+    end
+    sched_mode = SCHED_OFF;
+  endtask
+
+  task automatic expect_served_in_order(bit [19:0] handles[$], string what);
+    longint last;
+    last = -1;
+    foreach (handles[k]) begin
+      int id;
+      id = model.lookup(handles[k]);
+      if (model.e_served[id] < 0) begin
+        model.fail($sformatf("%s: %s never granted", what, model.describe(id)));
+      end else if (model.e_served[id] < last) begin
+        model.fail($sformatf("%s: %s left out of order", what, model.describe(id)));
+      end else begin
+        last = model.e_served[id];
+      end
+    end
+  endtask
+
+  function automatic bit [19:0] push_kept(bit [15:0] rank, int elig_offset);
+    item_t it;
+    it = element(rank, elig_offset);
+    items.push_back(it);
+    return it.handle;
+  endfunction
+
+  // The quick list holds Q1 and Q2, the second pushed by an eviction while
+  // the list is held. Once the engine has read Q1, an eviction to a bucket
+  // below the quick list's word ends it, so its head Q2 must be written
+  // back, and the lower bucket must be refilled ahead of Q2.
+  task automatic quick_followed_then_left();
+    bit [19:0] quick[$];
+    bit [19:0] active[$];
+    bit [19:0] below[$];
+    bit [19:0] order[$];
+    sched_mode = SCHED_OFF;
+    write_and_wait(REG_THRESHOLD, 16'd1);
+    for (int k = 0; k < model.depth - 2; k++) push_element(16'(k), -20);
+    for (int k = 0; k < 2; k++) quick.push_back(push_kept(16'(QUICK_BUCKET), -20));
+    for (int k = 0; k < 2; k++) active.push_back(push_kept(16'(ACTIVE_BUCKET), -20));
+    wait_sent();
+    cycles(20);
+
+    // Q2, then Q1 pushed onto the quick list
+    push_element(16'd40, -20);
+    wait_sent();
+    cycles(12);
+    push_element(16'd41, -20);
+    wait_sent();
+    cycles(20);
+
+    // Front array emptied, so the engine reads Q1 alone
+    grant_exactly(model.depth);
+    wait_advertised(quick[0], 40, "head of the quick list");
+
+    // Fillers not yet eligible, so Q1 stays advertised and cannot be evicted
+    for (int k = 0; k < model.depth - 2; k++) push_element(16'(100 + k), FILLER_WAIT);
+    below.push_back(push_kept(16'(BELOW_BUCKET), FILLER_WAIT));
+    wait_sent();
+    cycles(12);
+    push_element(16'd99, FILLER_WAIT);
+    wait_sent();
+    cycles(40);
+
+    // Every element eligible first, so the grant order shows the engine's order alone
+    cycles(8 * FILLER_WAIT);
+    drain();
+    order = {quick[0], below[0], quick[1], active[0], active[1]};
+    expect_served_in_order(order, "quick list left after a read");
+    write_and_wait(REG_THRESHOLD, 16'(model.reset_threshold()));
+  endtask
+
+  // The engine has read the first of three elements of the active bucket
+  // when two evictions land in one word below it. The first becomes the
+  // quick list and the second ends it, so the active word is left with its
+  // changed head written back.
+  task automatic active_left_with_new_head();
+    bit [19:0] active[$];
+    bit [19:0] below[$];
+    bit [19:0] order[$];
+    sched_mode = SCHED_OFF;
+    write_and_wait(REG_THRESHOLD, 16'd1);
+    for (int k = 0; k < model.depth; k++) push_element(16'(k), -20);
+    for (int k = 0; k < 3; k++) active.push_back(push_kept(16'(ACTIVE_BUCKET), -20));
+    wait_sent();
+    cycles(20);
+    grant_exactly(model.depth);
+    wait_advertised(active[0], 40, "head of the active bucket");
+
+    for (int k = 0; k < model.depth - 3; k++) push_element(16'(100 + k), FILLER_WAIT);
+    below.push_back(push_kept(16'(QUICK_BUCKET), FILLER_WAIT));
+    below.push_back(push_kept(16'(QUICK_BUCKET + 1), FILLER_WAIT));
+    wait_sent();
+    cycles(12);
+    push_element(16'd98, FILLER_WAIT);
+    wait_sent();
+    cycles(12);
+    push_element(16'd99, FILLER_WAIT);
+    wait_sent();
+    cycles(40);
+
+    // Every element eligible first, so the grant order shows the engine's order alone
+    cycles(8 * FILLER_WAIT);
+    drain();
+    order = {active[0], below[0], below[1], active[1], active[2]};
+    expect_served_in_order(order, "active word left after a read");
+    write_and_wait(REG_THRESHOLD, 16'(model.reset_threshold()));
+  endtask
+
+  // The engine holds the active word, with a changed head, and two ahead
+  // words above it when one eviction lands in an empty word below. That
+  // list is the quick list and must be refilled before the rest of the
+  // active word.
+  task automatic quick_below_held_words();
+    bit [19:0] active[$];
+    bit [19:0] below[$];
+    bit [19:0] order[$];
+    sched_mode = SCHED_OFF;
+    write_and_wait(REG_THRESHOLD, 16'd1);
+    for (int k = 0; k < model.depth; k++) push_element(16'(k), -20);
+    for (int k = 0; k < 3; k++) active.push_back(push_kept(16'd240, -20));
+    active.push_back(push_kept(16'd280, -20));
+    active.push_back(push_kept(16'd300, -20));
+    wait_sent();
+    cycles(20);
+    grant_exactly(model.depth);
+    wait_advertised(active[0], 40, "head of the active bucket");
+
+    for (int k = 0; k < model.depth - 2; k++) push_element(16'(100 + k), FILLER_WAIT);
+    below.push_back(push_kept(16'd204, FILLER_WAIT));
+    wait_sent();
+    cycles(12);
+    push_element(16'd99, FILLER_WAIT);
+    wait_sent();
+    cycles(40);
+
+    // Every element eligible first, so the grant order shows the engine's order alone
+    cycles(8 * FILLER_WAIT);
+    drain();
+    order = {active[0], below[0], active[1], active[2], active[3], active[4]};
+    expect_served_in_order(order, "quick list below held words");
+    write_and_wait(REG_THRESHOLD, 16'(model.reset_threshold()));
+  endtask
+
+  // With SHIFT and BASE at 0, the array holds 31 entries up to rank 5. An
+  // enqueue of rank 3 fills it, and two of rank 5 (Y, then N) follow in
+  // consecutive cycles with no grant. Y must leave before N.
+  task automatic equal_ranks_at_full();
+    bit [19:0] arrivals[$];
+    bit [19:0] pair[$];
+    longint accepted[3];
+    sched_mode = SCHED_OFF;
+    write_and_wait(REG_SHIFT, 16'd0);
+    write_and_wait(REG_BASE, 16'd0);
+    for (int k = 0; k < model.depth - 2; k++) push_element(16'(k * 5 / (model.depth - 2)), -20);
+    push_element(16'd5, -20);
+    wait_sent();
+    cycles(30);
+
+    arrivals.push_back(push_kept(16'd3, -20));
+    arrivals.push_back(push_kept(16'd5, -20));
+    arrivals.push_back(push_kept(16'd5, -20));
+    wait_sent();
+    foreach (arrivals[k]) accepted[k] = model.e_accept[model.lookup(arrivals[k])];
+    if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[1] + 1)
+      model.fail($sformatf("ranks 3, 5 and 5 accepted at %0d, %0d and %0d, not in consecutive cycles",
+                           accepted[0], accepted[1], accepted[2]));
+    pair = arrivals[1:2];
+    cycles(40);
+    drain();
+    expect_served_in_order(pair, "equal ranks at a full front array");
+  endtask
+
+  // Appends behind old tails, one a cycle in turn over seven and then six
+  // buckets, while a lower bucket is refilled and its cells go back to the
+  // free lists. The counts of seven and six put many link write-backs in the
+  // bank of a new element or of a free-list link, and each list must still
+  // leave in arrival order.
+  task automatic links_behind_busy_banks();
+    bit [19:0] lists[8][$];
+    sched_mode = SCHED_OFF;
+    fill_front();
+    for (int k = 0; k < 40; k++) push_element(16'd64, -20);
+    for (int round = 0; round < 2; round++) begin
+      for (int b = 0; b < 8; b++) lists[b].push_back(push_kept(16'(SPARSE_TOP_BUCKET + b), -20));
+    end
+    wait_sent();
+    cycles(30);
+
+    sched_mode = SCHED_GREEDY;
+    sched_pct = 100;
+    for (int k = 0; k < 56; k++) lists[k % 7].push_back(push_kept(16'(SPARSE_TOP_BUCKET + k % 7), -20));
+    for (int k = 0; k < 48; k++) lists[k % 6].push_back(push_kept(16'(SPARSE_TOP_BUCKET + k % 6), -20));
+    drain();
+    for (int b = 0; b < 8; b++) expect_served_in_order(lists[b], $sformatf("bucket %0d", SPARSE_TOP_BUCKET + b));
+  endtask
+
+  // Two neighbouring buckets in one word, with appends to the lower one
+  // offered every cycle while the engine refills. The higher bucket must not
+  // be read while an append to the lower one waits in the pointer stage.
+  task automatic appends_beside_higher_list(int word, int lane);
+    sched_mode = SCHED_OFF;
+    fill_front();
+    for (int k = 0; k < 12; k++) push_element(16'(4 * word + lane + k / 6), -20);
+    wait_sent();
+    cycles(40);
+    sched_mode = SCHED_GREEDY;
+    sched_pct = 100;
+    for (int k = 0; k < 40; k++) push_element(16'(4 * word + lane), -20);
+    drain();
+  endtask
+
+  // Evictions of ranks 360 (the younger entry), 340 and 320 make three
+  // lists, the last two below the first one's word, so the engine drops its
+  // words and loads them again. The older entry of rank 360 is eligible and
+  // protects its rank until two lower eligible ranks arrive. It is then
+  // evicted onto the occupied list of rank 360, whose head the push must
+  // read from the table while the engine loads other words. The delay before
+  // that eviction is swept, because the two meet only in some cycles.
+  task automatic push_during_reload(int delay);
+    bit [19:0] upper[$];
+    sched_mode = SCHED_OFF;
+    write_and_wait(REG_THRESHOLD, 16'd1);
+    for (int k = 0; k < model.depth - 4; k++) push_element(16'(k), FILLER_WAIT);
+    push_element(16'd320, FILLER_WAIT);
+    push_element(16'd340, FILLER_WAIT);
+    upper.push_back(push_kept(16'd360, -20));
+    upper.push_back(push_kept(16'd360, FILLER_WAIT));
+    wait_sent();
+    wait_advertised(upper[0], 40, "older entry of rank 360");
+
+    push_element(16'd100, FILLER_WAIT);
+    wait_sent();
+    cycles(12);
+    push_element(16'd0, -20);
+    push_element(16'd0, -20);
+    cycles(delay);
+    push_element(16'd100, FILLER_WAIT);
+    push_element(16'd100, FILLER_WAIT);
+    wait_sent();
+    cycles(40);
+
+    drain();
+    expect_served_in_order(upper, "rank 360");
+    write_and_wait(REG_THRESHOLD, 16'(model.reset_threshold()));
+  endtask
+
+  task automatic run_quick();
+    quick_followed_then_left();
+    active_left_with_new_head();
+    quick_below_held_words();
+    links_behind_busy_banks();
+    for (int lane = 0; lane < 3; lane++) appends_beside_higher_list(70 + lane, lane);
+    for (int delay = 4; delay < 10; delay++) push_during_reload(delay);
+    equal_ranks_at_full();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run: banks
   // ---------------------------------------------------------------------------
@@ -2115,7 +2508,7 @@ module pifo_tb;
   function automatic bit known_test(string name);
     return name inside {"workload", "latency", "grants", "fill", "order", "refill", "config", "reset_core",
                         "reset_timer", "reset_both", "aging", "random", "parity", "sparse", "burst", "banks",
-                        "aging_busy", "hot"};
+                        "aging_busy", "hot", "appends", "quick", "switch"};
   endfunction
 
   task automatic run_part(string name);
@@ -2136,8 +2529,11 @@ module pifo_tb;
       "sparse":      run_sparse();
       "burst":       run_burst();
       "hot":         run_hot();
+      "appends":     run_appends();
       "banks":       run_banks();
       "aging_busy":  run_aging_busy();
+      "quick":       run_quick();
+      "switch":      run_switch();
       default: ;
     endcase
   endtask
diff --git a/tests/refill/refill.mk b/tests/refill/refill.mk
index f2cbdb3..b6a44a6 100644
--- a/tests/refill/refill.mk
+++ b/tests/refill/refill.mk
@@ -4,7 +4,7 @@
 
 REFILL_DIR   = $(CHECKS)/refill
 REFILL_RTL   = $(addprefix rtl/,clock_gate.sv sram_sp_256x64.sv sram_1r1w_128x64.sv pifo_bitmap.sv pifo_bucket.sv)
-REFILL_CASES = 4
+REFILL_CASES = 6
 
 .PHONY: refill-rates
 
diff --git a/tests/refill/refill_tb.sv b/tests/refill/refill_tb.sv
index 73998e1..06d1bae 100644
--- a/tests/refill/refill_tb.sv
+++ b/tests/refill/refill_tb.sv
@@ -30,6 +30,7 @@ module refill_tb;
   localparam int  FILL_LENGTH   = CELLS - LONG_LENGTH - 8;
   localparam int  SPARSE_WORDS  = 126;
   localparam int  APPEND_BUCKET = 504;
+  localparam int  HOT_BUCKET    = 241;
 
   // ===========================================================================
   // Units
@@ -161,6 +162,8 @@ module refill_tb;
   bit [15:0] elig_of [int];
   bit        refilled [int];
   bit        measured_set [int];
+  bit        backlog_set [int];
+  longint    taken_at [$];
   int        outstanding;
   int        measured;
   longint    first_refill;
@@ -216,6 +219,7 @@ module refill_tb;
       end
     end
 
+    if (backlog_set.exists(handle)) backlog_set.delete(handle);
     if (measured_set.exists(handle)) begin
       if (first_refill < 0) first_refill = cycle;
       last_refill = cycle;
@@ -283,6 +287,8 @@ module refill_tb;
   task automatic reset_unit();
     foreach (fifo[b]) fifo[b].delete();
     measured_set.delete();
+    backlog_set.delete();
+    taken_at.delete();
     outstanding = 0;
     rst = 1'b1;
     front_count = 7'(DEPTH);
@@ -300,11 +306,20 @@ module refill_tb;
   // Time stands still except in the sweep case, so the sweep earns no visits.
   // There it advances a tick a cycle, the fastest that the time base allows,
   // and the sweep visits at its highest rate.
+  //
+  // The appends case gives the appends taken a cycle, not refills. Its eight
+  // top buckets start with two elements each, and an append is offered in
+  // every cycle, so each one links behind an old tail appended eight appends
+  // before. In the hot case half of the appends go to a bucket inside the
+  // backlog, which empties and fills again below the words that the engine
+  // holds. Those appends are measured with the backlog and stop when the
+  // backlog is refilled.
 
   task automatic run_case(string name);
     int n;
     int offered;
     int turn;
+    int taken;
     real rate;
     reset_unit();
     time_running = (name == "sweep");
@@ -318,6 +333,11 @@ module refill_tb;
       "every": for (int b = 0; b < BUCKETS; b++) append_to(b);
       default: for (int w = 0; w < SPARSE_WORDS; w++) append_to(4 * w);
     endcase
+    backlog_set = measured_set;
+    if (name == "appends") begin
+      for (int round = 0; round < 2; round++)
+        for (int b = APPEND_BUCKET; b < BUCKETS; b++) append_to(b, 1'b0);
+    end
     n = 0;
     while (bucket_count !== 12'(outstanding)) begin
       step();
@@ -335,10 +355,24 @@ module refill_tb;
     turn = 0;
     while (measured_set.size() > 0) begin
       step();
-      if (name == "sparse" && n % 3 != 2) begin
-        offered++;
-        if (try_append(APPEND_BUCKET + turn % 8, 1'b0)) turn++;
-      end
+      case (name)
+        "sparse": if (n % 3 != 2) begin
+          offered++;
+          if (try_append(APPEND_BUCKET + turn % 8, 1'b0)) turn++;
+        end
+        "appends": begin
+          offered++;
+          if (try_append(APPEND_BUCKET + turn % 8, 1'b0)) begin
+            taken_at.push_back(cycle);
+            turn++;
+          end
+        end
+        "hot": if (n % 3 != 2 && backlog_set.size() > 0) begin
+          offered++;
+          if (try_append((turn % 2 == 0) ? HOT_BUCKET : APPEND_BUCKET + (turn / 2) % 7, turn % 2 == 0)) turn++;
+        end
+        default: ;
+      endcase
       if (++n > STEP_LIMIT) abort($sformatf("%s: %0d elements never refilled", name, measured_set.size()));
     end
 
@@ -352,10 +386,15 @@ module refill_tb;
     if (free_cells !== 12'(CELLS)) fail($sformatf("%s: %0d free cells after the drain", name, free_cells));
     if (outstanding != 0) fail($sformatf("%s: %0d elements never refilled", name, outstanding));
 
-    rate = real'(measured) / real'(last_refill - first_refill + 1);
+    taken = 0;
+    foreach (taken_at[k]) if (taken_at[k] >= first_refill && taken_at[k] <= last_refill) taken++;
+    if (name == "appends") rate = real'(taken) / real'(last_refill - first_refill + 1);
+    else rate = real'(measured) / real'(last_refill - first_refill + 1);
     $display("RATE %s %.3f", name, rate);
     $display("case %s: %0d refills from cycle %0d to %0d%s", name, measured, first_refill, last_refill,
              offered > 0 ? $sformatf(", %0d of %0d appends taken meanwhile", turn, offered) : "");
+    if (name == "appends")
+      $display("case %s: %0d appends taken from cycle %0d to %0d", name, taken, first_refill, last_refill);
   endtask
 
   // ===========================================================================
@@ -367,6 +406,8 @@ module refill_tb;
     run_case("sweep");
     run_case("every");
     run_case("sparse");
+    run_case("appends");
+    run_case("hot");
     if (errors == 0) $display("refill rates passed");
     else $display("REFILL FAIL %0d errors", errors);
     $finish;
