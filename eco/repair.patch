diff -ruN a/rtl/timer_wheel.sv b/rtl/timer_wheel.sv
--- a/rtl/timer_wheel.sv
+++ b/rtl/timer_wheel.sv
@@ -251,6 +251,7 @@
   logic [11:0]  count_inc;
   logic [3:0]   link_errors;
   logic [1:0]   ctx_errors;
+  logic [2:0]   parity_count;
   logic         inject_link;
   logic         inject_ctx;
   logic         link_inject_used;
@@ -781,6 +782,8 @@
   );
 
   assign count_inc[10] = (|link_errors[2:0]) || (|ctx_errors);
+  assign parity_count  = 3'(link_errors[0]) + 3'(link_errors[1]) + 3'(link_errors[2])
+                         + 3'(ctx_errors[0]) + 3'(ctx_errors[1]);
   assign count_inc[11] = sent;
   assign link_errors[3] = 1'b0;
 
@@ -790,16 +793,19 @@
   // Counter and error pulses are registered once on their way to the
   // register file, which sits by the south edge.
   logic [11:0] count_pulse;
+  logic [2:0]  parity_pulse;
   logic        link_error_pulse;
   logic        ctx_error_pulse;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       count_pulse      <= '0;
+      parity_pulse     <= '0;
       link_error_pulse <= 1'b0;
       ctx_error_pulse  <= 1'b0;
     end else begin
       count_pulse      <= count_inc;
+      parity_pulse     <= parity_count;
       link_error_pulse <= |link_errors[2:0];
       ctx_error_pulse  <= |ctx_errors;
     end
@@ -843,6 +849,7 @@
     .axi_rdata          (axi_rdata),
     .axi_rresp          (axi_rresp),
     .count_inc          (count_pulse),
+    .parity_count       (parity_pulse),
     .mover_busy         (walker_busy || cascade_busy || !exp_idle),
     .lagging            (position != now),
     .crd_link_up        (crd_link_up),
diff -ruN a/rtl/tw_axi_slave.sv b/rtl/tw_axi_slave.sv
--- a/rtl/tw_axi_slave.sv
+++ b/rtl/tw_axi_slave.sv
@@ -76,12 +76,18 @@
             end
           end
         end
+        // A master drops its valids in an AXI reset, possibly after the
+        // readies rose, and that is no handshake.
         ACCEPT: begin
           axi_awready <= 1'b0;
           axi_wready  <= 1'b0;
           axi_arready <= 1'b0;
-          req_toggle  <= !req_toggle;
-          state       <= WAIT;
+          if (req_write ? (axi_awvalid && axi_wvalid) : axi_arvalid) begin
+            req_toggle <= !req_toggle;
+            state      <= WAIT;
+          end else begin
+            state <= IDLE;
+          end
         end
         WAIT: begin
           if (resp_toggle != resp_seen) begin
diff -ruN a/rtl/tw_bank_arbiter.sv b/rtl/tw_bank_arbiter.sv
--- a/rtl/tw_bank_arbiter.sv
+++ b/rtl/tw_bank_arbiter.sv
@@ -101,8 +101,8 @@
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       for (int e = 0; e < DEPTH; e++) begin
-        lq_valid[b][e] = 3'(2'(e) - lq_rd[b]) < lq_count[b];
-        cq_valid[b][e] = 3'(2'(e) - cq_rd[b]) < cq_count[b];
+        lq_valid[b][e] = {1'b0, 2'(2'(e) - lq_rd[b])} < lq_count[b];
+        cq_valid[b][e] = {1'b0, 2'(2'(e) - cq_rd[b])} < cq_count[b];
       end
     end
   end
diff -ruN a/rtl/tw_bucket_lock.sv b/rtl/tw_bucket_lock.sv
--- a/rtl/tw_bucket_lock.sv
+++ b/rtl/tw_bucket_lock.sv
@@ -17,7 +17,8 @@
 
   // Inserters: 0 cascade, 1 command unit; a grant holds the level for the
   // grant cycle and the one after it. The command unit goes first, because
-  // the cascade unit's rate has room and the command port's has little.
+  // the cascade unit's rate has room and the command port's has little, but
+  // a cascade insert that has waited its limit goes ahead of it.
   input  logic [1:0]     ins_req,
   input  logic [1:0]     ins_level [2],
   input  logic [1:0]     ins_ce,
@@ -33,13 +34,22 @@
   output bucket_word_t   bucket_wdata [4]
 );
 
+  localparam logic [3:0] WAIT_LIMIT = 4'd15;
+
   logic [3:0] held;
   logic       holder [4];
-  logic       prefer;
+  logic [3:0] cascade_wait;
+  logic       cascade_holds;
+  logic [3:0] reserved;
 
   // ---------------------------------------------------------------------------
   // Grants
   // ---------------------------------------------------------------------------
+  // Arms on one level ask for it again as each hold ends, so they could keep
+  // a cascade insert out for as long as they run. Once the insert has waited
+  // its limit, its level is reserved against the command unit until it is
+  // granted. The reservation is a register, so it reaches the grant
+  // straight from a flop.
   always_comb begin
     logic [3:0] taken;
     det_gnt = det_req && ((det_mask & held) == 4'd0);
@@ -48,13 +58,19 @@
     for (int n = 0; n < 2; n++) begin
       int i;
       i = 1 - n;
-      if (ins_req[i] && !held[ins_level[i]] && !taken[ins_level[i]] && !(det_req && det_mask[ins_level[i]])) begin
+      if (ins_req[i] && !held[ins_level[i]] && !taken[ins_level[i]] && !(det_req && det_mask[ins_level[i]])
+          && !(i == 1 && reserved[ins_level[i]])) begin
         ins_gnt[i]            = 1'b1;
         taken[ins_level[i]]   = 1'b1;
       end
     end
   end
 
+  // The cascade inserter keeps asking in its write cycle, which ends the wait.
+  // The wait is taken from the requests and the holders alone, so that the
+  // grants drive no more loads.
+  assign cascade_holds = held[ins_level[0]] && !holder[ins_level[0]];
+
   // ---------------------------------------------------------------------------
   // Macro ports
   // ---------------------------------------------------------------------------
@@ -89,8 +105,9 @@
   // ---------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      held   <= '0;
-      prefer <= 1'b0;
+      held         <= '0;
+      cascade_wait <= '0;
+      reserved     <= '0;
     end else begin
       held <= '0;
       for (int i = 0; i < 2; i++) begin
@@ -99,10 +116,16 @@
           holder[ins_level[i]] <= i[0];
         end
       end
-      if (ins_gnt[0] && ins_req[1]) begin
-        prefer <= 1'b1;
-      end else if (ins_gnt[1] && ins_req[0]) begin
-        prefer <= 1'b0;
+
+      // cascade wait
+      if (cascade_holds) begin
+        cascade_wait <= '0;
+      end else if (ins_req[0] && cascade_wait != WAIT_LIMIT) begin
+        cascade_wait <= cascade_wait + 4'd1;
+      end
+      reserved <= '0;
+      if (ins_req[0] && !cascade_holds && cascade_wait >= WAIT_LIMIT - 4'd1) begin
+        reserved[ins_level[0]] <= 1'b1;
       end
     end
   end
diff -ruN a/rtl/tw_inserter.sv b/rtl/tw_inserter.sv
--- a/rtl/tw_inserter.sv
+++ b/rtl/tw_inserter.sv
@@ -238,8 +238,8 @@
       stale_at_lock <= stale;
     end
     if (state == SUM) begin
-      sum       <= place_sum(span - 34'(position - placed_at), due);
-      span      <= span - 34'(position - placed_at);
+      sum       <= place_sum(span - {2'b00, 32'(position - placed_at)}, due);
+      span      <= span - {2'b00, 32'(position - placed_at)};
       placed_at <= position;
     end
     if (state == PICK) begin
diff -ruN a/rtl/tw_regfile.sv b/rtl/tw_regfile.sv
--- a/rtl/tw_regfile.sv
+++ b/rtl/tw_regfile.sv
@@ -25,6 +25,7 @@
   output logic [31:0] axi_rdata,
   output logic [1:0]  axi_rresp,
   input  logic [11:0] count_inc,
+  input  logic [2:0]  parity_count,
   input  logic        mover_busy,
   input  logic        lagging,
   input  logic        crd_link_up,
@@ -240,11 +241,14 @@
   end
 
   // Event counters
-  // A write and an increment in the same cycle both count.
+  // A write and an increment in the same cycle both count. The parity
+  // counter adds every error found in the cycle.
   for (genvar i = 0; i < 12; i++) begin : g_counter
     logic [31:0] base;
+    logic [2:0]  step;
 
     always_comb begin
+      step = (i == 10) ? parity_count : 3'd1;
       base = counter[i];
       if (write_ok && op_select[COUNTER+i]) begin
         for (int b = 0; b < 4; b++) begin
@@ -259,7 +263,7 @@
       if (!rst_n) begin
         counter[i] <= 32'd0;
       end else begin
-        counter[i] <= base + {31'd0, count_inc[i]};
+        counter[i] <= base + (count_inc[i] ? {29'd0, step} : 32'd0);
       end
     end
   end
