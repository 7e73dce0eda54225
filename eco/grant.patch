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
