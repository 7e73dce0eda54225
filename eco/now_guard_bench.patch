--- a/tb/tw_model.sv
+++ b/tb/tw_model.sv
@@ -25,6 +25,8 @@
   localparam int     AGE_TOP     = 2;
   localparam int     AGE_MARGIN  = 2;                  // cycles kept clear on either side of a step
   localparam int     RETIRE_CYCLES = 1000;             // cycles with credits by which a drain has dropped a cancelled timer
+  localparam int     DETACH_EDGES  = 2;                // edges after its synchronized tick before a due slot can leave the wheel
+  localparam int     GUARD_LAG     = 1;                // cycles that NOW writes stay refused after the last timer leaves
 
   // Counter order follows the register map from 0x040
   localparam int CNT_ARM         = 0;
@@ -283,6 +285,28 @@
   endclass
 
   // =========================================================================
+  // NOW writes
+  // =========================================================================
+
+  // A NOW write is refused while a timer is linked, waits or is in flight
+  // anywhere in the block, and for GUARD_LAG cycles after, and taken on an
+  // empty block. The rule is applied at the edge that closes the write's
+  // decision cycle.
+  typedef enum int {NOW_TAKEN, NOW_REFUSED, NOW_EITHER} now_rule_e;
+
+  function automatic string now_rule_name(now_rule_e rule);
+    case (rule)
+      NOW_TAKEN:   return "taken";
+      NOW_REFUSED: return "refused";
+      default:     return "either";
+    endcase
+  endfunction
+
+  function automatic now_rule_e now_rule_join(now_rule_e a, now_rule_e b);
+    return (a == b) ? a : NOW_EITHER;
+  endfunction
+
+  // =========================================================================
   // Scoreboard
   // =========================================================================
 
@@ -330,6 +354,18 @@
     longint      late_forced;
     longint      late_unsure;
 
+    // Command edges and recent events, for the NOW rule. left_at holds, per
+    // timer, the edge at which it last left the block's places (its event
+    // staged or its cancelled place dropped), else -1. cmd_done holds, per
+    // command, the first edge after it that closes a cycle with the command
+    // path empty, else -1. watched is set while the bench sees both kinds of
+    // edges as they come.
+    longint      cmd_edges[$];
+    longint      cmd_done[$];
+    tw_arming    seen_recent[$];
+    longint      left_at[TIMERS];
+    bit          watched;
+
     function new();
       errors      = 0;
       error_limit = 40;
@@ -359,6 +395,10 @@
       last_event_cycle.delete();
       lists_clear();
       step_cycles.delete();
+      cmd_edges.delete();
+      cmd_done.delete();
+      seen_recent.delete();
+      foreach (left_at[i]) left_at[i] = -1;
       late_checked = 0;
       late_waited  = 0;
       late_forced  = 0;
@@ -981,6 +1021,8 @@
       a.seen_cycle = cyc;
       a.seen_late  = late;
       if (current[id] == a) current[id] = null;
+      seen_recent.push_back(a);
+      if (seen_recent.size() > 64) void'(seen_recent.pop_front());
       leave_due(a, cyc);
     endfunction
 
@@ -1040,6 +1082,121 @@
     endfunction
 
     // ---------------------------------------------------------------------
+    // NOW writes
+    // ---------------------------------------------------------------------
+
+    function void command_taken(longint edge_at);
+      cmd_edges.push_back(edge_at);
+      cmd_done.push_back(-1);
+      if (cmd_edges.size() > 16) begin
+        void'(cmd_edges.pop_front());
+        void'(cmd_done.pop_front());
+      end
+    endfunction
+
+    // The command path was seen empty in the cycle closed by an edge, so
+    // every command taken before that cycle has finished
+    function void commands_done(longint edge_at);
+      foreach (cmd_edges[i])
+        if (cmd_edges[i] < edge_at && cmd_done[i] < 0) cmd_done[i] = edge_at;
+    endfunction
+
+    // Whether an arming holds a place in the cycle closed by edge d
+    function now_rule_e arming_rule(tw_arming a, longint d, output string why);
+      longint due_edge;
+      longint gone_edge;
+      why = "";
+      if (a == null || a.state == ARM_REFUSED || a.accept_cycle >= d) return NOW_TAKEN;
+      if (a.stranded || a.state == ARM_MAYBE) begin
+        why = $sformatf("timer %0d may still be linked", a.id);
+        return NOW_EITHER;
+      end
+
+      // linked until its due tick is synchronized and its slot detached
+      if (sync_cycle.exists(a.due_min)) due_edge = sync_cycle[a.due_min];
+      else if (a.due_min <= now_ext) due_edge = -1;
+      else due_edge = UNBOUNDED;
+      if (due_edge == UNBOUNDED || (due_edge >= 0 && d <= due_edge + DETACH_EDGES)) begin
+        why = $sformatf("timer %0d linked, due %08x", a.id, a.due_min[31:0]);
+        return NOW_REFUSED;
+      end
+
+      // then in the mover, the expiry stage or a waiting list until staged
+      // or dropped
+      if (left_at[a.id] >= a.accept_cycle) begin
+        if (d <= left_at[a.id] + GUARD_LAG) begin
+          why = $sformatf("timer %0d due %08x, staged or dropped at edge %0d", a.id, a.due_min[31:0], left_at[a.id]);
+          return NOW_REFUSED;
+        end
+        return NOW_TAKEN;
+      end
+      if (watched) begin
+        why = $sformatf("timer %0d due %08x not yet staged or dropped", a.id, a.due_min[31:0]);
+        return NOW_REFUSED;
+      end
+      gone_edge = UNBOUNDED;
+      if (a.state == ARM_SEEN) gone_edge = a.seen_cycle;
+      else if (a.cancelled && a.strict && sync_cycle.exists(a.due_max)) gone_edge = sync_cycle[a.due_max] + a.deadline;
+      if (gone_edge < UNBOUNDED && d > gone_edge + GUARD_LAG) return NOW_TAKEN;
+      why = $sformatf("timer %0d due %08x may not have left yet", a.id, a.due_min[31:0]);
+      return NOW_EITHER;
+    endfunction
+
+    // Rule in the cycle closed by edge d. A command stays in the command
+    // path for at least held_min edges after its take and at most held_max.
+    function now_rule_e now_rule(longint d, int held_min, int held_max, output string why);
+      now_rule_e result = NOW_TAKEN;
+      now_rule_e one;
+      string     text;
+      why = "";
+
+      // commands, held from the cycle after their take
+      foreach (cmd_edges[i]) begin
+        longint e = cmd_edges[i];
+        if (e >= d) continue;
+        if (cmd_done[i] >= 0) begin
+          if (d < cmd_done[i] + GUARD_LAG) begin
+            why = $sformatf("command taken at edge %0d in flight until edge %0d", e, cmd_done[i]);
+            return NOW_REFUSED;
+          end
+        end else if (watched || d <= e + held_min) begin
+          why = $sformatf("command taken at edge %0d still in flight", e);
+          return NOW_REFUSED;
+        end else if (d <= e + held_max + GUARD_LAG) begin
+          result = NOW_EITHER;
+          why = $sformatf("command taken at edge %0d may be in flight", e);
+        end
+      end
+
+      // timers, also those whose event has just left
+      foreach (current[i]) begin
+        if (current[i] == null) continue;
+        one = arming_rule(current[i], d, text);
+        if (one == NOW_REFUSED) begin
+          why = text;
+          return NOW_REFUSED;
+        end
+        if (one == NOW_EITHER) begin
+          result = NOW_EITHER;
+          why = text;
+        end
+      end
+      foreach (seen_recent[i]) begin
+        if (current[seen_recent[i].id] != null) continue;
+        one = arming_rule(seen_recent[i], d, text);
+        if (one == NOW_REFUSED) begin
+          why = text;
+          return NOW_REFUSED;
+        end
+        if (one == NOW_EITHER) begin
+          result = NOW_EITHER;
+          why = text;
+        end
+      end
+      return result;
+    endfunction
+
+    // ---------------------------------------------------------------------
     // Resets
     // ---------------------------------------------------------------------
 
@@ -1060,6 +1217,10 @@
       drop_log.delete();
       due_watch.delete();
       lists_clear();
+      cmd_edges.delete();
+      cmd_done.delete();
+      seen_recent.delete();
+      foreach (left_at[i]) left_at[i] = -1;
     endfunction
 
     // Counters restart from zero when the reset ends
--- a/tb/tw_probes.sv
+++ b/tb/tw_probes.sv
@@ -250,3 +250,118 @@
 bind tw_expire       tw_expire_probe  expire_probe (.*);
 bind tw_bank_arbiter tw_arbiter_probe arbiter_probe (.*);
 bind tw_walker       tw_walker_probe  walker_probe (.*);
+
+// ===========================================================================
+// Probe: NOW writes against the places that hold timers
+// ===========================================================================
+
+// Each place is sampled at the falling edge, in the middle of the cycle, so
+// that the register file's probe reads at the next rising edge what held in
+// the cycle of the write's decision.
+module tw_busy_probe (
+  input logic        clk,
+  input logic [63:0] busy [64]
+);
+  bit any;
+
+  initial tw_probe_pkg::busy_bound = 1;
+
+  always @(negedge clk) begin
+    any = 0;
+    foreach (busy[g]) any |= |busy[g];
+    tw_probe_pkg::held_busy = any;
+  end
+endmodule
+
+module tw_place_probe (
+  input logic       clk,
+  input logic       in_valid,
+  input logic       cmd_busy,
+  input logic       walker_busy,
+  input logic       cascade_busy,
+  input logic       exp_idle,
+  input logic [3:0] next_valid
+);
+  always @(negedge clk) begin
+    tw_probe_pkg::held_command = in_valid || cmd_busy;
+    tw_probe_pkg::held_walker  = walker_busy;
+    tw_probe_pkg::held_cascade = cascade_busy;
+    tw_probe_pkg::held_expire  = !exp_idle;
+    tw_probe_pkg::held_linked  = |next_valid;
+  end
+endmodule
+
+// Waiting lists, and the edges at which timers leave the block's places:
+// the busy flag of a timer clears when its event is staged or its
+// cancelled place dropped.
+module tw_wait_probe (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [15:0] wl_valid,
+  input logic        clr_en,
+  input logic [11:0] clr_id
+);
+  longint edges;
+
+  always @(negedge clk) tw_probe_pkg::held_waiting = |wl_valid;
+
+  always @(posedge clk) begin
+    edges++;
+    if (rst_n && clr_en) begin
+      tw_probe_pkg::left_ids.push_back(int'(clr_id));
+      tw_probe_pkg::left_edges.push_back(edges);
+      if (tw_probe_pkg::left_ids.size() > 256) begin
+        void'(tw_probe_pkg::left_ids.pop_front());
+        void'(tw_probe_pkg::left_edges.pop_front());
+      end
+    end
+  end
+endmodule
+
+// A NOW write decided in a cycle in which any busy flag is set must load
+// nothing and be answered with SLVERR. Edges are counted as the bench
+// counts cycles, and the last transfer's decision edge is kept as well.
+module tw_now_probe (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        op_valid,
+  input logic        op_write,
+  input logic [47:0] op_select,
+  input logic        now_load,
+  input logic        resp_error
+);
+  localparam int NOW = 4;
+
+  longint edges;
+  bit     owed;
+
+  initial tw_probe_pkg::now_bound = 1;
+
+  always @(posedge clk) begin
+    edges++;
+    if (owed && !resp_error)
+      tw_probe_pkg::report($sformatf("NOW write decided at edge %0d with a busy flag set answered OKAY", edges - 1));
+    owed = 0;
+    if (op_valid) tw_probe_pkg::op_edge = edges;
+    if (op_valid && op_write && op_select[NOW]) begin
+      tw_probe_pkg::now_writes++;
+      tw_probe_pkg::now_edge   = edges;
+      tw_probe_pkg::now_loaded = now_load;
+      tw_probe_pkg::now_linked = tw_probe_pkg::held_linked;
+      tw_probe_pkg::now_places = {tw_probe_pkg::held_waiting, tw_probe_pkg::held_expire, tw_probe_pkg::held_cascade,
+                                  tw_probe_pkg::held_walker, tw_probe_pkg::held_command, tw_probe_pkg::held_busy};
+      if (tw_probe_pkg::now_places != 0 || tw_probe_pkg::now_linked) tw_probe_pkg::now_writes_held++;
+      if (rst_n && tw_probe_pkg::held_busy) begin
+        tw_probe_pkg::now_writes_busy++;
+        owed = 1;
+        if (now_load)
+          tw_probe_pkg::report($sformatf("NOW write decided at edge %0d loads the time base with a busy flag set", edges));
+      end
+    end
+  end
+endmodule
+
+bind tw_busy     tw_busy_probe  busy_probe (.*);
+bind tw_expire   tw_wait_probe  wait_probe (.*);
+bind tw_regfile  tw_now_probe   now_probe (.*);
+bind timer_wheel tw_place_probe place_probe (.*);
--- a/tb/tw_tb.sv
+++ b/tb/tw_tb.sv
@@ -33,6 +33,28 @@
   longint race_cycles;
   longint defer_race_cycles;
 
+  // NOW writes, the places that held timers in their decision cycle, and
+  // the timers that left the places (staged or dropped) with their edges
+  bit       busy_bound;
+  bit       now_bound;
+  bit       held_busy;
+  bit       held_command;
+  bit       held_walker;
+  bit       held_cascade;
+  bit       held_expire;
+  bit       held_waiting;
+  bit       held_linked;
+  bit       now_linked;
+  longint   now_writes;
+  longint   now_writes_busy;
+  longint   now_writes_held;
+  longint   now_edge;
+  longint   op_edge;
+  bit       now_loaded;
+  bit [5:0] now_places;
+  int       left_ids[$];
+  longint   left_edges[$];
+
   function automatic void report(string text);
     errors++;
     if (errors <= 20) $display("BENCH ERROR at %0t: probe, %s", $time, text);
@@ -451,6 +473,15 @@
     longint     p_lo;
     command_t   cmd;
 
+    // timers that left the block's places, an empty command path and a
+    // NOW write decided at this edge
+    if (probes_bound()) begin
+      while (tw_probe_pkg::left_ids.size() > 0)
+        sb.left_at[tw_probe_pkg::left_ids.pop_front()] = tw_probe_pkg::left_edges.pop_front();
+      if (!tw_probe_pkg::held_command) sb.commands_done(edge_at);
+      now_decided(edge_at);
+    end
+
     // outputs that hold in every cycle
     if (scan_out !== 8'h00 && !core_reset_on && c > core_release_cycle + 4)
       fail($sformatf("scan_out is %02x in functional mode", scan_out));
@@ -485,6 +516,7 @@
       if (edge_at - cmd_offer_cycle - 1 > cmd_wait_max) cmd_wait_max = edge_at - cmd_offer_cycle - 1;
       last_accept_cycle = edge_at;
       reserved[cmd.id] = 0;
+      sb.command_taken(edge_at);
       if (cmd_trace)
         $display("command cycle %0d now %08x opcode %b timer %0d delay %08x queue %0d cookie %08x", edge_at,
                  sb.now_ext[31:0], cmd.opcode, cmd.id, cmd.delay, cmd.queue, cmd.cookie);
@@ -1018,14 +1050,12 @@
 
   // NOW write while idle: starts a new epoch of the model
   task automatic set_now(bit [31:0] value);
+    bit taken;
     if (sb.pending_count() != 0) fail("bench wrote NOW while timers were armed");
     wait_until(last_planned_toggle + 12);
-    wr(REG_NOW, value);
+    now_write(value, 4'hF, 0, "NOW set on an idle block", taken);
+    if (!taken) fail($sformatf("NOW write of %08x refused on a block that the bench took to be idle", value));
     wait_cycles(4);
-    sb.restart(EPOCH + value);
-    p_known = EPOCH + value;
-    now_inc_hist.delete();
-    recent_arms.delete();
   endtask
 
   task automatic check_counters(bit drained);
@@ -1224,7 +1254,7 @@
     crd_overflow_seen  = 0;
     link_low_prev      = 0;
     core_reset_on      = 1;
-    core_reset_cycle   = 0;
+    core_reset_cycle   = cycle;
     core_release_cycle = 0;
     axi_reset_on       = 1;
     axi_busy           = 0;
@@ -1258,6 +1288,14 @@
       credit_since[q] = 0;
     end
     scheduler_clear();
+    tick_plan.delete();
+    toggle_hist.delete();
+    now_inc_hist.delete();
+    recent_arms.delete();
+    cmd_q.delete();
+    evt_order.delete();
+    pos_hist_now.delete();
+    pos_hist_p.delete();
 
     rst_n        = 1'b0;
     axi_rst_n    = 1'b0;
@@ -1293,7 +1331,7 @@
     core_reset_on      = 0;
     axi_reset_on       = 0;
     core_release_cycle = cycle;
-    while (cmd_ready !== 1'b1 && cycle < 200) @(negedge clk);
+    while (cmd_ready !== 1'b1 && cycle < core_release_cycle + 200) @(negedge clk);
     if (cmd_ready !== 1'b1) fail("cmd_ready never rose after reset");
     wait_cycles(40);
   endtask
@@ -1331,13 +1369,16 @@
              tw_probe_pkg::pairs_checked, tw_probe_pkg::order_checked, tw_probe_pkg::en0_changes_behind);
     $display("probe: cycles with the context holding register empty %0d, %0d of them behind a full or owed queue",
              tw_probe_pkg::ctx_checked, tw_probe_pkg::ctx_contested);
+    $display("probe: NOW writes %0d, %0d of them with a busy flag set, %0d with a timer held anywhere",
+             tw_probe_pkg::now_writes, tw_probe_pkg::now_writes_busy, tw_probe_pkg::now_writes_held);
     if (tw_probe_pkg::level3_lists > 0 && tw_probe_pkg::level3_checked == 0)
       fail("level-3 lists were cascaded, but the rounding check never ran");
     tb_errors += tw_probe_pkg::errors;
   endfunction
 
   function automatic bit probes_bound();
-    return tw_probe_pkg::cascade_bound && tw_probe_pkg::arbiter_bound && tw_probe_pkg::race_bound;
+    return tw_probe_pkg::cascade_bound && tw_probe_pkg::arbiter_bound && tw_probe_pkg::race_bound
+           && tw_probe_pkg::busy_bound && tw_probe_pkg::now_bound;
   endfunction
 
   // =========================================================================
@@ -1917,24 +1958,32 @@
     check_counters(1);
     core_reset(10);
 
-    // level-3 nodes through the cascade
+    // level-3 nodes through the cascade. NOW is taken only with no timer in
+    // the block, so P starts 65,536 ticks before the rollover of level-3
+    // slot 1, the least that an arm on level 3 allows, and the wheel runs
+    // there. Every node is then due at 0x01FF0000.
     wait_cycles(20);
     keepup = 1;
     strict = 0;
-    for (int i = 0; i < 128; i++) void'(push_arm(bank_timer(i % 2, 200 + i), 32'h0100_0000 + 32'(2 * i) * 32'h0001_0000, i % 16));
+    set_now(32'h00FF_0000);
+    for (int i = 0; i < 128; i++) void'(push_arm(bank_timer(i % 2, 200 + i), 32'h0100_0000, i % 16));
     wait_commands();
     check_next_due(4'b1000, 0, 0, 0, 8'h01, "128 arms on level 3");
-    // Cancelled timers stay linked, and NOW may be written while no timer is
-    // armed, so P can be taken to just before their level-3 slot rolls over.
     for (int i = 0; i < 128; i++) push_cancel(bank_timer(i % 2, 200 + i));
     wait_commands();
-    x = tw_probe_pkg::level3_checked;
-    set_now(32'h00FF_FFF0);
-    tick_to(EPOCH + 32'h0100_0020, 8);
-    wait_cycles(600);
-    $display("r2: %0d level-3 nodes checked at the cascade's rounding", tw_probe_pkg::level3_checked - x);
-    if (probes_bound() && tw_probe_pkg::level3_checked - x < 128)
-      fail($sformatf("r2: %0d of 128 level-3 nodes reached the cascade's rounding", tw_probe_pkg::level3_checked - x));
+    // The rollover is 65,536 ticks away and only the probes judge the
+    // rounding, so a run without them (the sign-off's bench and its
+    // gate-level runs, which that wait would time out) stops here.
+    if (probes_bound()) begin
+      x = tw_probe_pkg::level3_checked;
+      tick_to(EPOCH + 32'h0100_0020, 8);
+      wait_cycles(600);
+      $display("r2: %0d level-3 nodes checked at the cascade's rounding", tw_probe_pkg::level3_checked - x);
+      if (tw_probe_pkg::level3_checked - x < 128)
+        fail($sformatf("r2: %0d of 128 level-3 nodes reached the cascade's rounding", tw_probe_pkg::level3_checked - x));
+    end else begin
+      $display("r2: level-3 cascade left to the run with probes");
+    end
     core_reset(10);
   endtask
 
@@ -2963,7 +3012,11 @@
       foreach (big[i]) void'(push_arm(50 + i, big[i], i));
       wait_commands();
       check_counters(0);
-      cancel_beyond(sb.now_ext);
+      // NOW is taken only with no timer in the block, so these are armed
+      // again to short delays and expire before the wrap below
+      foreach (big[i]) void'(push_arm(50 + i, 32'd4, i));
+      wait_commands();
+      tick_to(sb.now_ext + 5, 8);
       drain(1000);
     end
 
@@ -3899,143 +3952,761 @@
   endtask
 
   // =========================================================================
+  // NOW writes against the places that hold timers
+  // =========================================================================
+
+  localparam int CMD_HELD_MIN = 2;        // edges after its take for which a command surely stays in the command path
+
+  now_rule_e now_rule_seen;
+  string     now_rule_why;
+  longint    now_decision;
+  bit [6:0]  now_places_seen;
+  bit        now_inflight;
+  longint    now_inflight_count;
+  bit [31:0] now_inflight_data;
+  bit [3:0]  now_inflight_strb;
+  bit        now_applied;
+  bit [31:0] now_applied_value;
+  longint    now_plan;
+
+  function automatic bit [31:0] strobed(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
+    bit [31:0] value = old_value;
+    for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
+    return value;
+  endfunction
+
+  // Rule over the edges that may close the write's decision cycle
+  function automatic now_rule_e now_rule_window(longint lo, longint hi, output string why);
+    string     why_hi;
+    now_rule_e rule;
+    rule = sb.now_rule(lo, CMD_HELD_MIN, PLACE_CYCLES, why);
+    if (hi != lo) begin
+      rule = now_rule_join(rule, sb.now_rule(hi, CMD_HELD_MIN, PLACE_CYCLES, why_hi));
+      if (why == "") why = why_hi;
+    end
+    return rule;
+  endfunction
+
+  function automatic void now_restart(bit [31:0] value);
+    sb.restart(EPOCH + value);
+    p_known = EPOCH + value;
+    now_inc_hist.delete();
+    recent_arms.delete();
+  endfunction
+
+  // With the probe bound, the rule is taken at the decision edge itself,
+  // and a write that loaded the time base moves the model before any
+  // command taken after that edge is placed. Called once a cycle.
+  function automatic void now_decided(longint edge_at);
+    if (!now_inflight || !probes_bound() || tw_probe_pkg::now_writes == now_inflight_count) return;
+    now_inflight    = 0;
+    now_decision    = tw_probe_pkg::now_edge;
+    now_places_seen = {tw_probe_pkg::now_linked, tw_probe_pkg::now_places};
+    sb.watched      = 1;
+    now_rule_seen   = sb.now_rule(now_decision, CMD_HELD_MIN, PLACE_CYCLES, now_rule_why);
+    foreach (sb.cmd_edges[i])
+      if (sb.cmd_edges[i] == now_decision)
+        fail($sformatf("command taken in the cycle of a NOW write decided at edge %0d", now_decision));
+    if (tw_probe_pkg::now_loaded) begin
+      now_applied       = 1;
+      now_applied_value = strobed(32'(now_at(now_decision - 1)), now_inflight_data, now_inflight_strb);
+      now_restart(now_applied_value);
+    end
+  endfunction
+
+  // A NOW write checked against the model. Without the probe, the decision
+  // edge is now_plan for a write launched in step with axi_clk, and lies
+  // between the handshake and the response otherwise. A quiet block is read
+  // before and after: a refused write must leave NOW, POSITION and every
+  // counter as they were, and a write that was taken must load NOW and
+  // POSITION. Otherwise NOW and POSITION are read against the model.
+  task automatic now_write(input bit [31:0] data, input bit [3:0] strb, input bit quiet, input string what,
+                           output bit taken);
+    bit [31:0] now_before, pos_before, value, want_lo, want_hi;
+    bit [31:0] counts[COUNTERS];
+    longint    lo, hi, now_value, position;
+
+    if (quiet) begin
+      rd(REG_NOW, now_before);
+      rd(REG_POSITION, pos_before);
+      for (int i = 0; i < COUNTERS; i++) rd(REG_COUNTER + 12'(4 * i), counts[i]);
+    end
+
+    now_inflight       = 1;
+    now_inflight_count = tw_probe_pkg::now_writes;
+    now_inflight_data  = data;
+    now_inflight_strb  = strb;
+    now_applied        = 0;
+    axi_request(1, REG_NOW, data, strb);
+    taken = axi_ack_done && axi_ack_resp == RESP_OKAY;
+    if (now_inflight) begin
+      now_inflight    = 0;
+      lo              = (now_plan > 0) ? now_plan : axi_take_cycle;
+      hi              = (now_plan > 0) ? now_plan : cycle;
+      sb.watched      = 0;
+      now_rule_seen   = now_rule_window(lo, hi, now_rule_why);
+      now_decision    = lo;
+      now_places_seen = 0;
+      want_lo = strobed(32'(now_at(lo - 1)), data, strb);
+      want_hi = strobed(32'(now_at(hi - 1)), data, strb);
+    end else begin
+      want_lo = strobed(32'(now_at(now_decision - 1)), data, strb);
+      if (now_applied) want_lo = now_applied_value;
+      want_hi = want_lo;
+      if (probes_bound() && taken != tw_probe_pkg::now_loaded)
+        fail($sformatf("%s: NOW write answered %b, but the time base was %s", what, axi_ack_resp,
+                       tw_probe_pkg::now_loaded ? "loaded" : "kept"));
+    end
+    now_plan = 0;
+    if ($test$plusargs("now_trace"))
+      $display("now write at cycle %0d, %s: %08x with WSTRB %04b decided at edge %0d, places %07b, answered %b, rule %s %s",
+               cycle, what, data, strb, now_decision, now_places_seen, axi_ack_resp, now_rule_name(now_rule_seen), now_rule_why);
+
+    if (!axi_ack_done) begin
+      fail($sformatf("%s: NOW write did not complete", what));
+      return;
+    end
+    if (axi_ack_resp != RESP_OKAY && axi_ack_resp != RESP_SLVERR)
+      fail($sformatf("%s: NOW write answered %b", what, axi_ack_resp));
+    else if (now_rule_seen == NOW_REFUSED && taken)
+      fail($sformatf("%s: NOW write of %08x with WSTRB %04b decided at edge %0d answered OKAY, expected SLVERR as %s",
+                     what, data, strb, now_decision, now_rule_why));
+    else if (now_rule_seen == NOW_TAKEN && !taken)
+      fail($sformatf("%s: NOW write of %08x with WSTRB %04b decided at edge %0d answered SLVERR, expected OKAY on an empty block",
+                     what, data, strb, now_decision));
+
+    // the model follows what the block did
+    value = want_hi;
+    if (taken && !now_applied) begin
+      if (want_lo != want_hi) begin
+        rd(REG_NOW, value);
+        if (value != want_lo && value != want_hi)
+          fail($sformatf("%s: NOW reads %08x after a write of %08x with WSTRB %04b, expected %08x or %08x",
+                         what, value, data, strb, want_lo, want_hi));
+        value = (value == want_lo) ? want_lo : want_hi;
+      end
+      now_restart(value);
+    end
+
+    if (quiet) begin
+      expect_reg(REG_NOW, taken ? value : now_before,
+                 $sformatf("%s: NOW after a %s write of %08x with WSTRB %04b", what, taken ? "taken" : "refused", data, strb));
+      expect_reg(REG_POSITION, taken ? value : pos_before,
+                 $sformatf("%s: POSITION after a %s write of %08x with WSTRB %04b", what, taken ? "taken" : "refused", data, strb));
+      for (int i = 0; i < COUNTERS; i++)
+        expect_reg(REG_COUNTER + 12'(4 * i), counts[i],
+                   $sformatf("%s: %s after a %s NOW write", what, counter_name(i), taken ? "taken" : "refused"));
+    end else begin
+      read_now(now_value);
+      read_position(position);
+    end
+  endtask
+
+  // =========================================================================
+  // Run now_guard
+  // =========================================================================
+
+  localparam int NOW_LEAD_DEFAULT = 8;    // cycles from an aligned launch to the edge that closes the decision cycle
+
+  int now_lead;
+  int places_alone[7];
+  int guard_refused;
+  int guard_taken;
+  int guard_either;
+
+  // Empty block with now at 0
+  task automatic fresh_block();
+    wait_until(last_planned_toggle + 12);
+    core_reset(8);
+    wait_cycles(30);
+  endtask
+
+  // A write launched at the returned cycle is decided in the cycle that the
+  // edge launch + now_lead closes, as the slave follows axi_clk
+  task automatic now_align(output longint launch);
+    @(posedge axi_clk);
+    @(negedge clk);
+    launch = cycle;
+  endtask
+
+  task automatic now_calibrate();
+    longint launch;
+    bit     taken;
+    now_lead = NOW_LEAD_DEFAULT;
+    now_align(launch);
+    now_write(32'h0000_0000, 4'hF, 0, "alignment", taken);
+    if (probes_bound()) begin
+      now_lead = int'(now_decision - launch);
+      if (now_lead != NOW_LEAD_DEFAULT)
+        $display("now_guard: note, writes are decided %0d cycles after an aligned launch, not %0d", now_lead, NOW_LEAD_DEFAULT);
+    end
+  endtask
+
+  // The model must give what the case was written for, and the places that
+  // the probe saw held are counted
+  function automatic void now_case(now_rule_e want, string what);
+    if (now_rule_seen != want)
+      fail($sformatf("%s: the model gives %s, the case was written for %s", what, now_rule_name(now_rule_seen),
+                     now_rule_name(want)));
+    case (now_rule_seen)
+      NOW_REFUSED: guard_refused++;
+      NOW_TAKEN:   guard_taken++;
+      default:     guard_either++;
+    endcase
+    if (now_rule_seen == NOW_REFUSED)
+      for (int b = 1; b < 7; b++) if (now_places_seen[6:1] == 6'(1 << (b - 1))) places_alone[b]++;
+  endfunction
+
+  task automatic now_checked(bit [31:0] data, bit [3:0] strb, bit quiet, now_rule_e want, string what);
+    bit taken;
+    now_write(data, strb, quiet, what, taken);
+    now_case(want, what);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Linked timers on each level, armed and cancelled
+  // ---------------------------------------------------------------------------
+  task automatic now_levels();
+    bit [31:0] delays[4] = '{32'd100, 32'd700, 32'h0002_0000, 32'h0200_0000};
+    bit [31:0] cookie;
+    bit [31:0] value;
+    int        id;
+    for (int k = 0; k < 4; k++) begin
+      fresh_block();
+      id = 300 + k;
+      cookie = push_arm(id, delays[k], k);
+      wait_commands();
+      wait_cycles(PLACE_CYCLES);
+      for (int j = 0; j < 4; j++) begin
+        rd(REG_NEXT_DUE + 12'(4 * j), value);
+        if (value[8] !== (j == k)) fail($sformatf("now_guard: NEXT_DUE%0d reads %08x with one timer on level %0d", j, value, k));
+      end
+      now_checked(32'h5A5A_0000, 4'hF, 1, NOW_REFUSED, $sformatf("timer on level %0d", k));
+      now_checked(32'h5A5A_0000, 4'h0, 1, NOW_REFUSED, $sformatf("timer on level %0d, no strobe", k));
+      now_checked(32'hA5A5_A5A5, 4'b0101, 1, NOW_REFUSED, $sformatf("timer on level %0d, WSTRB 0101", k));
+      push_cancel(id);
+      wait_commands();
+      wait_cycles(PLACE_CYCLES);
+      now_checked(32'h5A5A_0000, 4'hF, 1, NOW_REFUSED, $sformatf("cancelled timer on level %0d", k));
+      if (k < 2) begin
+        tick_to(sb.now_ext + delays[k] + 1, 8);
+        wait_cycles(2 * deadline);
+        now_checked(32'h0012_3400, 4'b0110, 1, NOW_TAKEN, $sformatf("cancelled timer of level %0d dropped", k));
+        expect_no_event(cookie, "now_guard: cancelled timer");
+        check_counters(1);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Waiting list of a queue without credits, and full staging FIFOs
+  // ---------------------------------------------------------------------------
+  task automatic now_waiting();
+    bit [31:0] cookies[3];
+    longint    count;
+    int        q = 3;
+    strict = 0;
+    fresh_block();
+    sched_hold[q] = 1;
+    scheduler_reset(12);
+    wait_cycles(40);
+
+    // two timers fill the FIFO and a third waits
+    for (int i = 0; i < 3; i++) cookies[i] = push_arm(400 + i, 32'd3, q);
+    wait_commands();
+    tick_to(sb.now_ext + 3, 8);
+    wait_cycles(100);
+    read_counter(CNT_DEFERRED, count);
+    if (count != 1) fail($sformatf("now_guard: CNT_DEFERRED reads %0d with three timers due on a queue without credits", count));
+    now_checked(32'h0077_0000, 4'hF, 1, probes_bound() ? NOW_REFUSED : NOW_EITHER, "timer in a waiting list");
+    now_checked(32'h0077_0000, 4'h0, 1, probes_bound() ? NOW_REFUSED : NOW_EITHER, "timer in a waiting list, no strobe");
+
+    // the FIFO alone holds staged events, which hold no timer
+    fresh_block();
+    for (int i = 0; i < 2; i++) cookies[i] = push_arm(410 + i, 32'd3, q);
+    wait_commands();
+    tick_to(sb.now_ext + 3, 8);
+    wait_cycles(100);
+    read_counter(CNT_EXPIRED, count);
+    if (count != 2) fail($sformatf("now_guard: CNT_EXPIRED reads %0d with two timers staged on a queue without credits", count));
+    now_checked(32'h0100_0000, 4'b1000, 1, probes_bound() ? NOW_TAKEN : NOW_EITHER, "events staged in a FIFO without credits");
+    sched_hold[q] = 0;
+    wait_cycles(100);
+    for (int i = 0; i < 2; i++) expect_event(cookies[i], "now_guard: events staged before a NOW write");
+    check_counters(1);
+    strict = 1;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Command path: a command taken at each offset from the decision
+  // ---------------------------------------------------------------------------
+  // Kind 0 is a cancel of an idle timer, 1 an illegal opcode, 2 a refused
+  // arm, 3 an arm of a timer of link bank 0 and 4 one of bank 1. A command
+  // offered for the decision cycle itself must be held for one cycle, and an
+  // arm then takes the new now.
+  task automatic now_commands();
+    string     kinds[5] = '{"cancel of an idle timer", "illegal command", "refused arm", "arm on bank 0", "arm on bank 1"};
+    longint    launch, d, want_edge;
+    bit [31:0] data, cookie;
+    bit        taken, arm;
+    string     what;
+    for (int kind = 0; kind < 5; kind++) begin
+      arm = kind >= 3;
+      for (int k = -1; k <= (arm ? 10 : 9); k++) begin
+        fresh_block();
+        now_align(launch);
+        d = launch + now_lead + 2 * (k / 2 + 2);
+        case (kind)
+          0: push_cancel(500, d - k);
+          1: push_illegal(501, OP_ILLEGAL3, d - k);
+          2: void'(push_arm(502, 32'hFFFF_FFFF, 2, d - k));
+          3: cookie = push_arm(bank_timer(0, 503), 32'd50, 3, d - k);
+          default: cookie = push_arm(bank_timer(1, 504), 32'd50, 4, d - k);
+        endcase
+        what = $sformatf("%s taken %0d edges before the decision", kinds[kind], k);
+        // without the probe an arm around the decision must not depend on now
+        data = (arm && !probes_bound()) ? 32'h0000_0000 : 32'h0BAD_0000;
+        wait_until(d - now_lead);
+        now_plan = d;
+        now_write(data, 4'hF, 0, what, taken);
+        if (probes_bound() && now_decision != d)
+          fail($sformatf("%s: decided at edge %0d, planned %0d", what, now_decision, d));
+        want_edge = (k == 0) ? d + 1 : d - k;
+        if (last_accept_cycle != want_edge)
+          fail($sformatf("%s: taken at edge %0d, expected %0d with the write decided at edge %0d", what,
+                         last_accept_cycle, want_edge, d));
+        if (k <= 0) now_case(NOW_TAKEN, what);
+        else if (arm || k <= CMD_HELD_MIN) now_case(NOW_REFUSED, what);
+        else now_case(now_rule_seen, what);
+        wait_commands();
+        wait_cycles(PLACE_CYCLES);
+        if (arm && (k == 0 || k == 1)) begin
+          tick_to(sb.now_ext + 51, 8);
+          wait_cycles(60);
+          expect_event(cookie, what);
+        end
+        check_counters(0);
+      end
+    end
+  endtask
+
+  // Other transfers hold neither the command port nor the register: a
+  // command offered in the cycle of a read of NOW, or of a write to a
+  // counter while a timer is linked, is taken in that cycle, and the write
+  // is answered with OKAY.
+  task automatic now_other_transfers();
+    longint    launch, d;
+    bit [31:0] value;
+    string     what;
+    fresh_block();
+    void'(push_arm(520, 32'd300, 5));
+    wait_commands();
+    for (int kind = 0; kind < 2; kind++) begin
+      what = kind ? "cancel offered in the cycle of a counter write" : "cancel offered in the cycle of a read of NOW";
+      now_align(launch);
+      d = launch + now_lead + 4;
+      push_cancel(521, d);
+      wait_until(d - now_lead);
+      if (kind) begin
+        wr(REG_COUNTER + 4 * CNT_ILLEGAL, 32'h0000_0C00);
+        sb.counter_written(CNT_ILLEGAL, 32'h0000_0C00);
+      end else
+        rd(REG_NOW, value);
+      if (probes_bound() && tw_probe_pkg::op_edge != d)
+        fail($sformatf("%s: transfer decided at edge %0d, planned %0d", what, tw_probe_pkg::op_edge, d));
+      wait_commands();
+      if (last_accept_cycle != d)
+        fail($sformatf("%s: taken at edge %0d, expected %0d", what, last_accept_cycle, d));
+    end
+    expect_reg(REG_COUNTER + 4 * CNT_ILLEGAL, 32'h0000_0C00, "CNT_ILLEGAL written while a timer is linked");
+    check_counters(0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Due timers: the write at each edge from the synchronized tick
+  // ---------------------------------------------------------------------------
+  // Shape 0 is one timer, 1 four cancelled timers in one slot (a detached
+  // list and its drops), 2 four timers of level 1 cascaded at a rollover,
+  // 3 four timers in one slot, 4 an arm taken one edge after the tick,
+  // which is placed behind P and expires through the command unit, and 5
+  // and 6 one timer of level 1 cascaded alone, on link bank 0 and 1. The
+  // level-1 timers are armed at now = 0x0FF0 into slot 0x10, which rolls
+  // over 16 ticks later, and are due 240 ticks after that.
+  task automatic now_due(int shape, int first, int last);
+    bit        cascade = shape == 2 || shape >= 5;
+    string     names[7] = '{"one due timer", "four cancelled timers in one slot", "four timers cascaded",
+                            "four due timers in one slot", "arm placed behind P", "one timer cascaded on bank 0",
+                            "one timer cascaded on bank 1"};
+    longint    launch, d, toggle;
+    bit        taken;
+    string     what;
+    for (int j = first; j <= last; j++) begin
+      fresh_block();
+      if (cascade) set_now(32'h0000_0FF0);
+      case (shape)
+        0: void'(push_arm(600, 32'd2, 5));
+        1: for (int i = 0; i < 4; i++) void'(push_arm(610 + i, 32'd2, i));
+        2: for (int i = 0; i < 4; i++) void'(push_arm(620 + i, 32'h0000_0100 + 32'(i), i));
+        3: for (int i = 0; i < 4; i++) void'(push_arm(630 + i, 32'd2, i));
+        5: void'(push_arm(bank_timer(0, 660), 32'h0000_0100, 7));
+        6: void'(push_arm(bank_timer(1, 661), 32'h0000_0100, 8));
+        default: ;
+      endcase
+      wait_commands();
+      if (shape == 1) begin
+        for (int i = 0; i < 4; i++) push_cancel(610 + i);
+        wait_commands();
+        wait_cycles(LATE_GUARD);
+      end
+      tick_to(sb.now_ext + (cascade ? 15 : 1), 8);
+      wait_cycles(40);
+
+      // the tick that makes them due, synchronized j edges before the decision
+      now_align(launch);
+      d = launch + now_lead + 2 * (j / 2 + 2);
+      toggle = d - j - 2;
+      void'(plan_tick(toggle));
+      if (shape == 4) void'(push_arm(640, 32'd1, 6, toggle + 3));
+      what = $sformatf("%s, decided %0d edges after the synchronized tick", names[shape], j);
+      wait_until(d - now_lead);
+      now_plan = d;
+      now_write(32'h0300_0000, 4'hF, 0, what, taken);
+      if (probes_bound() && now_decision != d)
+        fail($sformatf("%s: decided at edge %0d, planned %0d", what, now_decision, d));
+      now_case(now_rule_seen, what);
+      // the events and counts of a refused write, in every fourth case
+      if (!taken && (j % 4 == 0 || j == last)) begin
+        wait_cycles(200);
+        if (cascade) tick_to(EPOCH + 32'h0000_10F4, 8);
+        drain(2000);
+        check_counters(1);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Waiting timer: the write at each edge from the credits' return
+  // ---------------------------------------------------------------------------
+  // Two timers of a queue without credits fill its FIFO and a third waits.
+  // Credits come back j edges before the decision, the FIFO empties and
+  // the waiting timer is drained and staged.
+  task automatic now_drain(int first, int last);
+    longint launch, d, give;
+    bit     taken;
+    string  what;
+    int     q = 9;
+    strict = 0;
+    for (int j = first; j <= last; j++) begin
+      fresh_block();
+      sched_hold[q] = 1;
+      scheduler_reset(12);
+      wait_cycles(40);
+      for (int i = 0; i < 3; i++) void'(push_arm(650 + i, 32'd3, q));
+      wait_commands();
+      tick_to(sb.now_ext + 3, 8);
+      wait_cycles(100);
+
+      now_align(launch);
+      d = launch + now_lead + 2 * (j / 2 + 2);
+      give = d - j - 1;
+      what = $sformatf("timer waiting, credits back %0d edges before the decision", j);
+      fork
+        begin
+          wait_until(give);
+          sched_hold[q] = 0;
+        end
+        begin
+          wait_until(d - now_lead);
+          now_plan = d;
+          now_write(32'h0300_0000, 4'hF, 0, what, taken);
+        end
+      join
+      if (probes_bound() && now_decision != d)
+        fail($sformatf("%s: decided at edge %0d, planned %0d", what, now_decision, d));
+      now_case(now_rule_seen, what);
+      wait_cycles(200);
+      if (!taken && (j % 4 == 0 || j == last)) begin
+        drain(2000);
+        check_counters(1);
+      end
+    end
+    sched_hold[q] = 0;
+    strict = 1;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Resets
+  // ---------------------------------------------------------------------------
+  task automatic now_resets();
+    bit [31:0] cookie;
+    bit        taken;
+
+    // an AXI reset leaves the guard as it was
+    fresh_block();
+    axi_reset(4);
+    now_checked(32'h0033_0000, 4'hF, 1, NOW_TAKEN, "empty block, after an AXI reset");
+    cookie = push_arm(700, 32'd40, 1);
+    wait_commands();
+    wait_cycles(PLACE_CYCLES);
+    axi_reset(4);
+    now_checked(32'h0044_0000, 4'hF, 1, NOW_REFUSED, "timer linked, after an AXI reset");
+
+    // a core reset empties the block: a write offered during it is taken in
+    // the first cycle in which the slave takes an address again
+    for (int i = 0; i < 4; i++) void'(push_arm(710 + i, 32'd1000 << (6 * i), i));
+    wait_commands();
+    fork
+      core_reset(8);
+      begin
+        wait_cycles(4);
+        now_write(32'h0055_0000, 4'hF, 0, "first write after the core reset", taken);
+      end
+    join
+    now_case(NOW_TAKEN, "first write after the core reset");
+    wait_cycles(20);
+    check_counters(1);
+  endtask
+
+  task automatic test_now_guard();
+    keepup   = 1;
+    strict   = 1;
+    deadline = 100;
+    now_calibrate();
+
+    // empty block, every strobe
+    now_checked(32'h0000_1234, 4'hF, 1, NOW_TAKEN, "empty block");
+    now_checked(32'hFFFF_FFFF, 4'h0, 1, NOW_TAKEN, "empty block, no strobe");
+    now_checked(32'hA5A5_A5A5, 4'b0101, 1, NOW_TAKEN, "empty block, WSTRB 0101");
+
+    now_levels();
+    now_waiting();
+    now_commands();
+    now_other_transfers();
+    now_due(0, 0, 11);
+    now_due(1, 0, 18);
+    now_due(2, 0, 16);
+    now_due(3, 0, 18);
+    now_due(4, 3, 15);
+    now_due(5, 0, 17);
+    now_due(6, 0, 17);
+    now_drain(0, 12);
+    now_resets();
+
+    $display("now_guard: %0d writes refused, %0d taken, %0d free by the rule", guard_refused, guard_taken, guard_either);
+    if (probes_bound()) begin
+      string names[7] = '{"", "command path", "walker", "cascade", "expiry stage", "waiting list", "linked level"};
+      for (int b = 1; b < 7; b++) begin
+        $display("now_guard: refused writes with the %s alone holding a timer: %0d", names[b], places_alone[b]);
+        if (places_alone[b] == 0) fail($sformatf("now_guard: no refused write met the %s alone", names[b]));
+      end
+    end
+  endtask
+
+  // =========================================================================
   // Run selection
   // =========================================================================
 
-  // One process per run, so that each compiles on its own
-  bit run_ready = 1'b0;
-  bit run_known = 1'b0;
+  // One process per run, so that each compiles on its own. +test may name
+  // several runs with commas between them: they run in that order, each
+  // from the reset and the bench state that the first has.
+  bit    run_ready = 1'b0;
+  int    run_known = 0;
+  string run_list[$];
+  int    run_turn;
+
+  // Place of a run in the list, or -1
+  function automatic int run_place(string name);
+    foreach (run_list[i]) if (run_list[i] == name) begin
+      run_known++;
+      return i;
+    end
+    return -1;
+  endfunction
+
+  task automatic run_done();
+    int carried;
+    if (run_turn + 1 == run_list.size()) finish_run();
+    carried = tb_errors + sb.errors;
+    wait_until(last_planned_toggle + 12);
+    start_run();
+    tb_errors += carried;
+    run_turn++;
+  endtask
 
   initial begin : main
+    int from = 0;
     run_ready = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_list.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    run_turn = 0;
     #2;
     start_run();
     run_known = 0;
     run_ready = 1;
     wait_cycles(2);
-    if (!run_known) begin
-      fail($sformatf("unknown run %s", test_name));
+    if (run_known != run_list.size()) begin
+      fail($sformatf("unknown run in %s", test_name));
       finish_run();
     end
   end
 
   initial begin : run_workload
+    int place;
     wait (run_ready);
-    if (test_name == "workload") begin
-      run_known = 1;
+    place = run_place("workload");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_workload();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r1
+    int place;
     wait (run_ready);
-    if (test_name == "r1") begin
-      run_known = 1;
+    place = run_place("r1");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r1();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r2
+    int place;
     wait (run_ready);
-    if (test_name == "r2") begin
-      run_known = 1;
+    place = run_place("r2");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r2();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r3
+    int place;
     wait (run_ready);
-    if (test_name == "r3") begin
-      run_known = 1;
+    place = run_place("r3");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r3();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r4
+    int place;
     wait (run_ready);
-    if (test_name == "r4") begin
-      run_known = 1;
+    place = run_place("r4");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r4();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r5
+    int place;
     wait (run_ready);
-    if (test_name == "r5") begin
-      run_known = 1;
+    place = run_place("r5");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r5();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r6
+    int place;
     wait (run_ready);
-    if (test_name == "r6") begin
-      run_known = 1;
+    place = run_place("r6");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r6();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_r7
+    int place;
     wait (run_ready);
-    if (test_name == "r7") begin
-      run_known = 1;
+    place = run_place("r7");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_r7();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_resets
+    int place;
     wait (run_ready);
-    if (test_name == "resets") begin
-      run_known = 1;
+    place = run_place("resets");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_resets();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_edges
+    int place;
     wait (run_ready);
-    if (test_name == "edges") begin
-      run_known = 1;
+    place = run_place("edges");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_edges();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
   initial begin : run_review2
+    int place;
     wait (run_ready);
-    if (test_name == "review2") begin
-      run_known = 1;
+    place = run_place("review2");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_review2();
       wait_cycles(20);
-      finish_run();
+      run_done();
+    end
+  end
+
+  initial begin : run_now_guard
+    int place;
+    wait (run_ready);
+    place = run_place("now_guard");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_now_guard();
+      wait_cycles(20);
+      run_done();
     end
   end
 
   initial begin : run_random
+    int place;
     wait (run_ready);
-    if (test_name == "random") begin
-      run_known = 1;
+    place = run_place("random");
+    if (place >= 0) begin
+      wait (run_turn == place);
       test_random();
       wait_cycles(20);
-      finish_run();
+      run_done();
     end
   end
 
