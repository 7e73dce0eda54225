--- a/rtl/timer_wheel.sv
+++ b/rtl/timer_wheel.sv
@@ -81,8 +81,12 @@
   // The asynchronous tick is held off in scan test, so that no untimed input
   // moves the time base during capture.
   assign tick_input = tick_toggle && !scan_mode;
+  logic        now_write_next;
+  logic        now_write;
   logic        now_load;
   logic [31:0] now_load_value;
+  logic        now_guard;
+  logic        now_guard_held;
 
   tw_timebase u_timebase (
     .clk            (clk),
@@ -179,6 +183,7 @@
   ctx_word_t    ctx_push_word;
   logic         ctx_ready;
   logic         writes_idle;
+  logic         links_posted;
   logic [1:0]   link_ce;
   logic [1:0]   link_we;
   logic [10:0]  link_addr [2];
@@ -196,6 +201,7 @@
   logic [1:0]   exp_free [3];
   logic         exp_walker_empty;
   logic         exp_idle;
+  logic         lists_busy;
   logic [15:0]  room;
   logic         stage_en;
   logic [3:0]   stage_queue;
@@ -269,6 +275,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .now          (now),
+    .hold         (now_write_next),
     .cmd_valid    (cmd_valid),
     .cmd_ready    (cmd_ready),
     .cmd_opcode   (cmd_opcode),
@@ -490,6 +497,7 @@
     .ctx_push_word (ctx_push_word),
     .ctx_ready     (ctx_ready),
     .writes_idle   (writes_idle),
+    .links_posted  (links_posted),
     .link_ce       (link_ce),
     .link_we       (link_we),
     .link_addr     (link_addr),
@@ -546,6 +554,7 @@
     .rst_n          (core_rst_n),
     .phase          (phase),
     .now            (now),
+    .now_write      (now_write),
     .now_load       (now_load),
     .now_load_value (now_load_value),
     .position       (position),
@@ -709,6 +718,7 @@
     .free           (exp_free),
     .walker_empty   (exp_walker_empty),
     .idle           (exp_idle),
+    .lists_busy     (lists_busy),
     .room           (room),
     .stage_en       (stage_en),
     .stage_queue    (stage_queue),
@@ -795,6 +805,21 @@
     end
   end
 
+  // NOW write guard
+  // High while a timer may be in the block: in the command path, linked on a
+  // level, in the mover or the expiry stage, or waiting in a list. The search
+  // behind next_valid lags the maps by two cycles, which the posted link
+  // words of the insert cover. The holders are sampled, since their tree is
+  // too slow for the load of now in the same cycle, and a timer enters the
+  // block only through the ingress register, which is read directly. The
+  // mover's part is taken as the MOVER_BUSY sample takes it.
+  always_ff @(posedge clk) begin
+    now_guard_held <= in_valid || cmd_busy || (|next_valid) || links_posted || lists_busy
+                      || (core_rst_n && (walker_busy || cascade_busy || !exp_idle));
+  end
+
+  assign now_guard = in_valid || now_guard_held;
+
   tw_regfile u_regfile (
     .axi_clk            (axi_clk),
     .axi_rst_n          (regs_rst_n),
@@ -834,6 +859,9 @@
     .ctx_inject_used    (ctx_inject_used),
     .inject_link_parity (inject_link),
     .inject_ctx_parity  (inject_ctx),
+    .now_guard          (now_guard),
+    .now_write_next     (now_write_next),
+    .now_write          (now_write),
     .now_load           (now_load),
     .now_load_value     (now_load_value)
   );
--- a/rtl/tw_bank_arbiter.sv
+++ b/rtl/tw_bank_arbiter.sv
@@ -38,6 +38,7 @@
   output logic              ctx_ready,
 
   output logic              writes_idle,
+  output logic              links_posted,
 
   // Macro pins
   output logic [1:0]        link_ce,
@@ -506,4 +507,8 @@
   assign writes_idle = !(|hold_valid) && !(|back_valid) && !chold_valid && lq_count[0] == 3'd0 && lq_count[1] == 3'd0
                        && cq_count[0] == 3'd0 && cq_count[1] == 3'd0;
 
+  // An insert's pair is in its source's first holding register in the cycle
+  // after its write, and there or in a bank queue in the cycle after that.
+  assign links_posted = hold_valid[0] || hold_valid[1] || lq_count[0] != 3'd0 || lq_count[1] != 3'd0;
+
 endmodule
--- a/rtl/tw_expire.sv
+++ b/rtl/tw_expire.sv
@@ -15,6 +15,7 @@
   output logic [1:0]    free [3],
   output logic          walker_empty,
   output logic          idle,
+  output logic          lists_busy,
 
   // Staging FIFOs
   input  logic [15:0]   room,
@@ -382,5 +383,6 @@
   end
 
   assign idle = fill[0] == 2'd0 && fill[1] == 2'd0 && fill[2] == 2'd0;
+  assign lists_busy = |wl_valid;
 
 endmodule
--- a/rtl/tw_ingress.sv
+++ b/rtl/tw_ingress.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic [31:0] now,
+  input  logic        hold,
   input  logic        cmd_valid,
   output logic        cmd_ready,
   input  logic [1:0]  cmd_opcode,
@@ -38,7 +39,7 @@
 
   // Control
   // cmd_ready is low whenever the skid entry is full, so the port never
-  // needs a combinational path from out_ready.
+  // needs a combinational path from out_ready. hold drops it for one cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid  <= 1'b0;
@@ -58,7 +59,7 @@
       end else if (pop) begin
         out_valid <= 1'b0;
       end
-      cmd_ready <= !(skid_valid ? !pop : (accept && out_valid && !out_ready));
+      cmd_ready <= !(skid_valid ? !pop : (accept && out_valid && !out_ready)) && !hold;
     end
   end
 
--- a/rtl/tw_regfile.sv
+++ b/rtl/tw_regfile.sv
@@ -39,8 +39,11 @@
   input  logic        credit_overflow,
   input  logic        link_inject_used,
   input  logic        ctx_inject_used,
+  input  logic        now_guard,
   output logic        inject_link_parity,
   output logic        inject_ctx_parity,
+  output logic        now_write_next,
+  output logic        now_write,
   output logic        now_load,
   output logic [31:0] now_load_value
 );
@@ -158,6 +161,11 @@
     end
   end
 
+  // A command taken in the cycle of a write to NOW would keep the old now as
+  // its N and be placed against the new P, so the command port is held for
+  // that cycle. The guard cannot see cmd_valid in time.
+  assign now_write_next = axi_rst_n && req_toggle != req_seen && req_write && word_select[NOW];
+
   // Holes in the map keep no select flop
   assign op_select = {op_select_credit, 4'd0, op_select_counter, 6'd0, op_select_low};
 
@@ -165,10 +173,11 @@
 
   // Response
   // A transfer that meets the core reset at any clk edge before the AXI side
-  // picks up its response ends with SLVERR and data 0.
+  // picks up its response ends with SLVERR and data 0, and so does a write to
+  // NOW that the guard refuses.
   always_ff @(posedge clk) begin
     if (op_valid) begin
-      resp_error <= op_bad || op_reset || !rst_n;
+      resp_error <= op_bad || op_reset || !rst_n || (op_write && op_select[NOW] && now_guard);
       resp_rdata <= (op_write || op_reset || !rst_n) ? 32'd0 : read_value;
     end else if (!rst_n) begin
       resp_error <= 1'b1;
@@ -196,9 +205,12 @@
   assign inject_ctx_parity  = inject[1];
 
   // Time base load
-  // A write to NOW loads the time base and the mover's position together.
+  // A write to NOW loads the time base and the mover's position together,
+  // unless a timer may be in the block. The walker's detach waits on every
+  // write to NOW, refused or not, since its path has no slack for the guard.
   always_comb begin
-    now_load       = write_ok && op_select[NOW];
+    now_write      = write_ok && op_select[NOW];
+    now_load       = now_write && !now_guard;
     now_load_value = now;
     for (int b = 0; b < 4; b++) begin
       if (req_wstrb[b]) begin
--- a/rtl/tw_walker.sv
+++ b/rtl/tw_walker.sv
@@ -11,6 +11,7 @@
 
   // Time base
   input  logic [31:0]   now,
+  input  logic          now_write,
   input  logic          now_load,
   input  logic [31:0]   now_load_value,
   output logic [31:0]   position,
@@ -125,7 +126,7 @@
     det_addr[1] = tick_next[15:8];
     det_addr[2] = tick_next[23:16];
     det_addr[3] = tick_next[31:24];
-    det_req     = (position != now) && !next_valid && !det_data && !pause && !now_load && (!rollover || cascade_free);
+    det_req     = (position != now) && !next_valid && !det_data && !pause && !now_write && (!rollover || cascade_free);
     det_ce      = probe_bit & det_mask;
     detach_clr  = (det_req && det_gnt) ? (probe_bit & det_mask) : 4'd0;
   end
