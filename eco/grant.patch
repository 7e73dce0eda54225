diff -ruN a/rtl/tw_axi_slave.sv b/rtl/tw_axi_slave.sv
--- a/rtl/tw_axi_slave.sv
+++ b/rtl/tw_axi_slave.sv
@@ -42,6 +42,8 @@
 
   state_t state;
   logic   resp_seen;
+  logic   last_write;
+  logic   take_write;
   logic   slave_error;
   logic   unused_byte_addr;
 
@@ -51,7 +53,10 @@
   // Transfer sequence
   // ==========================================================================
   // The ready outputs come from flops, so a transfer is chosen one cycle
-  // before its handshake. A write offered with a read in the same cycle wins.
+  // before its handshake. A write and a read offered together are taken in
+  // turn, so that a master streaming one kind cannot hold the other out.
+  assign take_write = axi_awvalid && axi_wvalid && !(axi_arvalid && last_write);
+
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       state       <= IDLE;
@@ -62,11 +67,12 @@
       axi_rvalid  <= 1'b0;
       req_toggle  <= 1'b0;
       resp_seen   <= 1'b0;
+      last_write  <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
           if (core_rst_n) begin
-            if (axi_awvalid && axi_wvalid) begin
+            if (take_write) begin
               axi_awready <= 1'b1;
               axi_wready  <= 1'b1;
               state       <= ACCEPT;
@@ -84,6 +90,7 @@
           axi_arready <= 1'b0;
           if (req_write ? (axi_awvalid && axi_wvalid) : axi_arvalid) begin
             req_toggle <= !req_toggle;
+            last_write <= req_write;
             state      <= WAIT;
           end else begin
             state <= IDLE;
@@ -117,7 +124,7 @@
   // Registers are word aligned, and the two low address bits are ignored.
   always_ff @(posedge axi_clk) begin
     if (state == IDLE) begin
-      req_write <= axi_awvalid && axi_wvalid;
+      req_write <= take_write;
     end
 
     if (state == ACCEPT) begin
diff -ruN a/rtl/tw_bank_arbiter.sv b/rtl/tw_bank_arbiter.sv
--- a/rtl/tw_bank_arbiter.sv
+++ b/rtl/tw_bank_arbiter.sv
@@ -65,7 +65,6 @@
   logic [11:0] hold_id1 [3];
   link_word_t  hold_word0 [3];
   link_word_t  hold_word1 [3];
-  logic [2:0]  hold_age [3];
   logic [2:0]  back_valid;
   logic [2:0]  back_en0;
   logic [2:0]  back_en1;
@@ -73,7 +72,6 @@
   logic [11:0] back_id1 [3];
   link_word_t  back_word0 [3];
   link_word_t  back_word1 [3];
-  logic [2:0]  back_age [3];
 
   // ---------------------------------------------------------------------------
   // Bank queues, circular, so that a write taken this cycle moves only the
@@ -289,18 +287,18 @@
   logic [2:0] need [2];
   logic [1:0] fits;
 
+  // Pairs move in the order in which they were pushed. The order queue holds
+  // the source of every pair still in a holding register, oldest first, so
+  // two pairs that write one word can never pass each other however long
+  // they wait.
+  logic [1:0] order_src [6];
+  logic [2:0] order_count;
+
   always_comb begin
-    logic [2:0] best_age;
     pick     = '0;
-    pick_any = 1'b0;
-    best_age = '0;
-    for (int s = 0; s < 3; s++) begin
-      if (hold_valid[s] && (!pick_any || hold_age[s] > best_age)) begin
-        pick     = '0;
-        pick[s]  = 1'b1;
-        pick_any = 1'b1;
-        best_age = hold_age[s];
-      end
+    pick_any = order_count != 3'd0;
+    if (pick_any) begin
+      pick[order_src[0]] = 1'b1;
     end
     for (int b = 0; b < 2; b++) begin
       need[b] = '0;
@@ -344,34 +342,49 @@
     if (!rst_n) begin
       hold_valid <= '0;
       back_valid <= '0;
-      for (int s = 0; s < 3; s++) begin
-        hold_age[s] <= '0;
-        back_age[s] <= '0;
-      end
     end else begin
       for (int s = 0; s < 3; s++) begin
         if (moving[s]) begin
           hold_valid[s] <= back_valid[s] || push_any[s];
-          hold_age[s]   <= back_valid[s] ? back_age[s] : 3'd0;
           back_valid[s] <= back_valid[s] && push_any[s];
-          back_age[s]   <= '0;
         end else if (!hold_valid[s]) begin
           hold_valid[s] <= push_any[s];
-          hold_age[s]   <= '0;
-        end else begin
-          if (hold_age[s] != 3'd7) begin
-            hold_age[s] <= hold_age[s] + 3'd1;
-          end
-          if (push_any[s]) begin
-            back_valid[s] <= 1'b1;
-            back_age[s]   <= '0;
-          end else if (back_valid[s] && back_age[s] != 3'd7) begin
-            back_age[s] <= back_age[s] + 3'd1;
-          end
+        end else if (push_any[s]) begin
+          back_valid[s] <= 1'b1;
         end
       end
     end
   end
+
+  // order queue: pop the moved pair, then append this cycle's pushes
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      order_count <= '0;
+    end else begin
+      logic [1:0] next_src [6];
+      logic [2:0] next_count;
+      next_count = order_count;
+      for (int e = 0; e < 6; e++) begin
+        next_src[e] = order_src[e];
+      end
+      if (move) begin
+        for (int e = 0; e < 5; e++) begin
+          next_src[e] = order_src[e + 1];
+        end
+        next_count = next_count - 3'd1;
+      end
+      for (int s = 0; s < 3; s++) begin
+        if (push_any[s]) begin
+          next_src[next_count] = 2'(s);
+          next_count           = next_count + 3'd1;
+        end
+      end
+      order_count <= next_count;
+      for (int e = 0; e < 6; e++) begin
+        order_src[e] <= next_src[e];
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     for (int s = 0; s < 3; s++) begin
diff -ruN a/rtl/tw_expire.sv b/rtl/tw_expire.sv
--- a/rtl/tw_expire.sv
+++ b/rtl/tw_expire.sv
@@ -123,8 +123,13 @@
   logic        offer_valid;
 
   // ---------------------------------------------------------------------------
-  // One request a cycle, walker first
+  // One request a cycle
   // ---------------------------------------------------------------------------
+  // A full command queue whose head can leave goes first, though never in two
+  // cycles running. The walker and the cascade unit together can hand on a
+  // timer in every cycle, and would otherwise hold the command path for as
+  // long as they have due timers. A head that cannot leave yields, because
+  // the drain that blocks its deferral is released only by the walker.
   logic [1:0]  src;
   logic        have;
   expire_t     cur;
@@ -136,16 +141,36 @@
   logic        do_keep;
   logic        do_pop_list;
 
+  expire_t cmd_head;
+  logic    cmd_leaves;
+  logic    cmd_first;
+  logic    cmd_first_q;
+
+  assign cmd_head   = entry[2][0];
+  assign cmd_leaves = !cmd_head.live || room[cmd_head.queue]
+                      || (wr_ready && !wl_lock[cmd_head.queue] && !(offer_valid && drain_queue == cmd_head.queue));
+  assign cmd_first  = fill[2] == 2'd2 && cmd_leaves && !cmd_first_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cmd_first_q <= 1'b0;
+    end else begin
+      cmd_first_q <= cmd_first;
+    end
+  end
+
   // A walker request that finds its queue empty is served in the cycle it
   // arrives, which takes one cycle off the first event of a tick.
   logic bypass;
-  assign bypass = fill[0] == 2'd0 && push[0];
+  assign bypass = fill[0] == 2'd0 && push[0] && !cmd_first;
 
   always_comb begin
     have = 1'b1;
     src  = 2'd0;
     cur  = entry[0][0];
-    if (fill[0] != 2'd0 || bypass) begin
+    if (cmd_first) begin
+      src = 2'd2;
+    end else if (fill[0] != 2'd0 || bypass) begin
       src = 2'd0;
     end else if (fill[1] != 2'd0) begin
       src = 2'd1;
