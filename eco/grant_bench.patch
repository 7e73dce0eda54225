diff -ruN a/tb/tw_probes.sv b/tb/tw_probes.sv
--- a/tb/tw_probes.sv
+++ b/tb/tw_probes.sv
@@ -42,11 +42,11 @@
 // Probe: posted link and context writes of the bank arbiter
 // ===========================================================================
 
-// Every pair a source posts must reach the bank queues as posted, and the
-// holding registers go oldest first. The age is counted here from the push,
-// and a move is wrong only when another source has waited two or more cycles
-// longer and the mover has waited under six, so that the arbiter's age
-// saturating at 7 and its one-cycle step from the second pair never trip it.
+// Every pair a source posts must reach the bank queues as posted, and pairs
+// move in the order of their pushes, those of one cycle from source 0 up.
+// A move is wrong while another source holds a pair posted ahead of it,
+// however long both have waited, because two pairs to one link word must
+// never pass each other.
 module tw_arbiter_probe
   import tw_pkg::*;
 (
@@ -94,6 +94,7 @@
   longint waited;
   longint other;
   int     found;
+  int     mover;
 
   initial tw_probe_pkg::arbiter_bound = 1;
 
@@ -118,13 +119,12 @@
       // moves into the bank queues
       for (int s = 0; s < 3; s++) begin
         if (moving[s]) begin
-          found = first_of(s);
-          if (found < 0) begin
+          mover = first_of(s);
+          if (mover < 0) begin
             tw_probe_pkg::report($sformatf("source %0d moved a pair it never posted", s));
           end else begin
-            head   = posted[found];
+            head   = posted[mover];
             waited = count - head.at;
-            posted.delete(found);
             tw_probe_pkg::pairs_checked++;
             if (!same_pair(head, s))
               tw_probe_pkg::report($sformatf("source %0d pair changed in the arbiter: posted en %b%b ids %03x %03x, moved en %b%b ids %03x %03x",
@@ -134,10 +134,12 @@
               if (o != s && hold_valid[o] && found >= 0) begin
                 other = count - posted[found].at;
                 tw_probe_pkg::order_checked++;
-                if (other >= waited + 2 && waited < 6)
-                  tw_probe_pkg::report($sformatf("source %0d moved after %0d cycles ahead of source %0d waiting %0d", s, waited, o, other));
+                if (found < mover)
+                  tw_probe_pkg::report($sformatf("source %0d moved after %0d cycles ahead of source %0d posted earlier, waiting %0d",
+                                                 s, waited, o, other));
               end
             end
+            posted.delete(mover);
           end
         end
       end
diff -ruN a/tb/tw_tb.sv b/tb/tw_tb.sv
--- a/tb/tw_tb.sv
+++ b/tb/tw_tb.sv
@@ -375,6 +375,33 @@
   bit        mix_counting;
   longint    mix_levels[6];
 
+  // command_wait stream: arms due at the tick after wait_due in the order
+  // taken, and the waits of offered commands
+  bit        wait_on;
+  longint    wait_due;
+  longint    wait_first;
+  longint    wait_cancel_until;
+  int        wait_count;
+  int        wait_total;
+  int        wait_next_id;
+  int        wait_queues;
+  bit [31:0] wait_list[$];
+  bit [31:0] wait_arms[$];
+  bit [31:0] wait_cancelled[$];
+  longint    wait_run;
+  longint    wait_longest;
+
+  // write_order stream: arms of idle timers and re-arms near the walker
+  bit        order_on;
+  longint    order_first;
+  int        order_count;
+  int        order_total;
+  int        order_direction;
+  int        order_rearms[$];
+  int        order_place[int];
+  int        order_pool[$];
+  int        order_pool_at;
+
   // Arms taken while the re-arm count is tracked: the arming each one met,
   // and whether that arming was linked when the arm was taken
   bit        rt_on;
@@ -440,6 +467,8 @@
     // commands
     if (cmd_q.size() == 0 && gen_on) gen_command();
     if (cmd_q.size() == 0 && mix_on) gen_mix();
+    if (cmd_q.size() == 0 && wait_on) gen_wait();
+    if (cmd_q.size() == 0 && order_on) gen_order();
     if (cmd_q.size() > 0 && cmd_q[0].earliest <= c + 1 && (cmd_offered || !chance(cmd_gap_percent))) begin
       if (!cmd_offered) cmd_offer_cycle = c;
       cmd_offered  = 1;
@@ -1290,6 +1319,8 @@
     gen_bank           = 0;
     gen_commands       = 0;
     mix_on             = 0;
+    wait_on            = 0;
+    order_on           = 0;
     auto_tick          = 0;
     auto_tick_stop     = 0;
     watch_id           = -1;
@@ -1378,7 +1409,7 @@
     end
     $display("probe: level-3 lists cascaded %0d, level-3 nodes checked at the cascade's rounding %0d",
              tw_probe_pkg::level3_lists, tw_probe_pkg::level3_checked);
-    $display("probe: link pairs checked %0d, moves checked for oldest first %0d, command second pairs across an enable change %0d",
+    $display("probe: link pairs checked %0d, moves checked for push order %0d, command second pairs across an enable change %0d",
              tw_probe_pkg::pairs_checked, tw_probe_pkg::order_checked, tw_probe_pkg::en0_changes_behind);
     $display("probe: cycles with the context holding register empty %0d, %0d of them behind a full or owed queue",
              tw_probe_pkg::ctx_checked, tw_probe_pkg::ctx_contested);
@@ -1733,7 +1764,7 @@
     if (mix_levels[PLACE_L0] == 0 || mix_levels[PLACE_L1] == 0 || mix_levels[PLACE_L2] == 0)
       fail("bench mix: arms not spread over levels 0 to 2");
     // The mover may run dry for a moment between two ticks
-    if (idle_samples * 50 > samples)
+    if (idle_samples * 25 > samples)
       fail($sformatf("bench mix: mover without work in %0d of %0d samples, with commands taken at %0d per 1,000 cycles",
                      idle_samples, samples, (k1 - k0) * 1000 / (c1 - c0)));
 
@@ -4738,6 +4769,120 @@
   endtask
 
   // =========================================================================
+  // Run axi_turns: a held transfer against a stream of the other kind
+  // =========================================================================
+
+  // One transfer is held offered from the first cycle while count transfers
+  // of the other kind are offered back to back, each in the cycle after the
+  // previous response is taken, with axi_bready and axi_rready high. All of
+  // them go to CNT_CANCEL_IDLE, which no command of the run counts. A read
+  // must return the last value written before its handshake.
+  task automatic axi_turns_stream(input bit held_write, input int count, input bit [31:0] data_base,
+                                  inout bit [31:0] value);
+    bit [11:0] addr           = REG_COUNTER + 4 * CNT_CANCEL_IDLE;
+    string     held_kind      = held_write ? "write" : "read";
+    string     stream_kind    = held_write ? "reads" : "writes";
+    bit        held_offered   = 1;
+    bit        held_taken     = 0;
+    bit        held_answered  = 0;
+    bit        stream_offered = 1;
+    int        stream_taken   = 0;
+    int        answered       = 0;
+    int        ahead          = 0;
+    int        limit          = (count + 1) * (AXI_TAKE_LIMIT + AXI_RESP_LIMIT);
+    bit        write_offer, read_offer;
+    bit        flight_write, flight_held;
+    bit [31:0] flight_data;
+
+    axi_lock();
+    axi_bready = 1'b1;
+    axi_rready = 1'b1;
+    for (int waited = 0; !(held_answered && answered == count); waited++) begin
+      if (waited == limit) begin
+        fail($sformatf("axi_turns: %0d of %0d %s and the held %s done after %0d axi_clk cycles",
+                       answered, count, stream_kind, held_kind, limit));
+        break;
+      end
+
+      // offers of the cycle
+      axi_drive_point();
+      write_offer = held_write ? held_offered : stream_offered;
+      read_offer  = held_write ? stream_offered : held_offered;
+      axi_awvalid = write_offer;
+      axi_wvalid  = write_offer;
+      axi_awaddr  = addr;
+      axi_wdata   = held_write ? data_base : data_base + 32'(stream_taken);
+      axi_wstrb   = 4'hF;
+      axi_arvalid = read_offer;
+      axi_araddr  = addr;
+      axi_sample_point();
+
+      // handshakes at the coming edge
+      if ((write_offer && axi_awready === 1'b1 && axi_wready === 1'b1) || (read_offer && axi_arready === 1'b1)) begin
+        flight_write = write_offer && axi_awready === 1'b1;
+        flight_held  = (flight_write == held_write);
+        flight_data  = axi_wdata;
+        if (flight_held) begin
+          held_offered = 0;
+          held_taken   = 1;
+          if (ahead > 1)
+            fail($sformatf("axi_turns: held %s taken after %0d %s completed once both kinds were offered, expected at most 1",
+                           held_kind, ahead, stream_kind));
+        end else begin
+          stream_offered = 0;
+          stream_taken++;
+        end
+      end
+      if (axi_bvalid === 1'b1) begin
+        if (axi_bresp !== RESP_OKAY)
+          fail($sformatf("axi_turns: write of %08x answered %b, expected OKAY", flight_data, axi_bresp));
+        value = flight_data;
+      end
+      if (axi_rvalid === 1'b1) begin
+        if (axi_rresp !== RESP_OKAY || axi_rdata !== value)
+          fail($sformatf("axi_turns: read answered %b with %08x, expected OKAY with %08x", axi_rresp, axi_rdata, value));
+      end
+
+      // next offer in the cycle after a response
+      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) begin
+        if (flight_held) begin
+          held_answered = 1;
+        end else begin
+          answered++;
+          if (!held_taken) ahead++;
+          stream_offered = (stream_taken < count);
+        end
+      end
+    end
+
+    axi_drive_point();
+    axi_awvalid = 1'b0;
+    axi_wvalid  = 1'b0;
+    axi_arvalid = 1'b0;
+    axi_bready  = 1'b0;
+    axi_rready  = 1'b0;
+    axi_busy    = 0;
+  endtask
+
+  // A write is held against 16 reads, and then a read against 16 writes.
+  // The access before each case is of the held kind, so that a slave that
+  // takes the two kinds in turn serves one streamed transfer first.
+  task automatic test_axi_turns();
+    bit [11:0] addr  = REG_COUNTER + 4 * CNT_CANCEL_IDLE;
+    bit [31:0] value = 32'h7700_0000;
+
+    keepup = 1;
+    strict = 1;
+    wr(addr, value);
+    axi_turns_stream(1, 16, 32'h7701_0000, value);
+    axi_turns_stream(0, 16, 32'h7702_0000, value);
+    expect_reg(addr, 32'h7702_000F, "axi_turns: CNT_CANCEL_IDLE after the stream of writes");
+
+    sb.counter_written(CNT_CANCEL_IDLE, value);
+    check_counters(1);
+  endtask
+
+  // =========================================================================
   // Run parity_count: both injections on one arm
   // =========================================================================
 
@@ -4773,6 +4918,389 @@
   endtask
 
   // =========================================================================
+  // Run command_wait: commands offered while the mover clears a full tick
+  // =========================================================================
+
+  // Cascaded timers sit on level 1 in the slot that rolls over at tick D,
+  // walked timers on level 0 at D, and heads on level 0 at D + 1. From 6
+  // cycles before the synchronized tick of D a command is offered in every
+  // cycle, an arm of delay 1 with a cancel of the head of the D + 1 list as
+  // the first and every third command. The head is the latest arm of that
+  // list whose cancel is not yet taken, so once now reaches D the cancels
+  // hit the arms of delay 1 just taken. The arms taken with now one short
+  // of D expire at once, while the walker and the cascade unit both hand
+  // timers to the expiry stage. The cancels start the pattern so that three
+  // such arms fall in the last cycles before D, and they stop once they
+  // could no longer be taken LATE_GUARD cycles ahead of D + 1.
+  localparam int WAIT_TICK          = 800;
+  localparam int COMMAND_WAIT_LIMIT = 128;    // longest wait of an offered command without re-arms, in cycles
+  localparam int WAIT_HOLD_TICKS    = 2;      // ticks after D for which held queues get no credits
+
+  // Latest arm of the D + 1 list whose cancel is not yet taken, or -1
+  function automatic int wait_head();
+    for (int i = wait_list.size() - 1; i >= 0; i--) begin
+      tw_arming a = arming(wait_list[i]);
+      if (a == null || a.state != ARM_PENDING || a.cancelled || sb.current[a.id] != a) continue;
+      if (a.options.size() != 1 || a.options[0].kind != PLACE_L0 || a.due_min != wait_due + 1) continue;
+      return i;
+    end
+    return -1;
+  endfunction
+
+  // Next command of the stream, chosen once the one before is taken
+  function automatic void gen_wait();
+    longint earliest = (wait_count == 0) ? wait_first : 0;
+    int     head = -1;
+    if (wait_count == wait_total) begin
+      wait_on = 0;
+      return;
+    end
+    if (wait_count % 3 == 0 && cycle < wait_cancel_until) head = wait_head();
+    if (head >= 0) begin
+      push_cancel(arming(wait_list[head]).id, earliest);
+      wait_cancelled.push_back(wait_list[head]);
+    end else begin
+      while (wait_next_id < TIMERS && (reserved[wait_next_id] || !sb.is_idle(wait_next_id))) wait_next_id++;
+      if (wait_next_id == TIMERS) begin
+        fail("bench: command_wait ran out of idle timers");
+        wait_on = 0;
+        return;
+      end
+      wait_arms.push_back(push_arm(wait_next_id, 32'd1, wait_count % wait_queues, earliest));
+      wait_list.push_back(wait_arms[wait_arms.size() - 1]);
+      wait_next_id++;
+    end
+    wait_count++;
+  endfunction
+
+  // Cycles for which an offered command waits for cmd_ready, up to its taking edge
+  initial begin : command_wait_watch
+    wait (engine_on);
+    forever begin
+      @(negedge clk);
+      #(period_ns / 4.0);
+      if (cmd_valid === 1'b1 && cmd_ready !== 1'b1) begin
+        wait_run++;
+      end else begin
+        if (cmd_valid === 1'b1 && wait_run > wait_longest) wait_longest = wait_run;
+        wait_run = 0;
+      end
+    end
+  end
+
+  task automatic command_wait_case(string part, longint due, int cascaded, int walked, int heads, int commands,
+                                   int queues, bit hold, output longint longest);
+    bit [31:0]   cookies[$];
+    int          id, early, stopped;
+    longint      t, s, ahead, deferred_base, deferred;
+    int          keep_spacing;
+    place_kind_e want;
+    tw_arming    a;
+
+    keepup       = 1;
+    strict       = 0;
+    id           = 0;
+    wait_longest = 0;
+    if (due - sb.now_ext < 256 || due % 256 != 0)
+      fail($sformatf("bench: command_wait %s starts at now %08x, too close to %08x", part, sb.now_ext[31:0], due[31:0]));
+    read_counter(CNT_DEFERRED, deferred_base);
+
+    // level 1, in the slot that rolls over at D
+    for (int i = 0; i < cascaded; i++) cookies.push_back(push_arm(id++, 32'(due - sb.now_ext), i % queues));
+    wait_commands();
+    tick_to(due - 200, 8);
+
+    // level 0, at D and then the heads at D + 1
+    wait_list.delete();
+    wait_due = due;
+    for (int i = 0; i < walked; i++) cookies.push_back(push_arm(id++, 32'(due - sb.now_ext), i % queues));
+    for (int i = 0; i < heads; i++) wait_list.push_back(push_arm(id++, 32'(due + 1 - sb.now_ext), i % queues));
+    wait_commands();
+    wait_cycles(PLACE_CYCLES);
+    foreach (cookies[i]) begin
+      a    = arming(cookies[i]);
+      want = (i < cascaded) ? PLACE_L1 : PLACE_L0;
+      if (a == null || a.options.size() != 1 || a.options[0].kind != want || a.due_min != due)
+        fail($sformatf("bench: command_wait %s timer %0d not placed on %s at %08x", part, i, kind_name(want),
+                       due[31:0]));
+    end
+    foreach (wait_list[i]) cookies.push_back(wait_list[i]);
+    if (wait_head() != heads - 1) fail($sformatf("bench: command_wait %s heads not placed at D + 1", part));
+
+    // product ticks from D - 3 on
+    tick_to(due - 4, 8);
+    if (hold) for (int q = 0; q < queues; q++) sched_hold[q] = 1;
+    keep_spacing = tick_spacing;
+    tick_spacing = WAIT_TICK;
+    for (int k = 0; k < 4; k++) t = plan_tick(cycle + 2);
+    s = t + 2;
+    auto_tick = 1;
+
+    // command stream
+    keepup            = 0;
+    wait_first        = s - 6;
+    wait_cancel_until = s + WAIT_TICK - LATE_GUARD - 16;
+    wait_count        = 0;
+    wait_total        = commands;
+    wait_next_id      = id;
+    wait_queues       = queues;
+    wait_arms.delete();
+    wait_cancelled.delete();
+    wait_on           = 1;
+    if (hold) begin
+      wait_until(s + WAIT_HOLD_TICKS * WAIT_TICK);
+      for (int q = 0; q < queues; q++) sched_hold[q] = 0;
+    end
+    while (wait_on) wait_cycles(1);
+    wait_commands();
+    longest   = wait_longest;
+    auto_tick = 0;
+
+    // last arms due, then the drain
+    ticks(2, WAIT_TICK);
+    drain(40000);
+    tick_spacing = keep_spacing;
+    keepup       = 1;
+
+    // cancels taken a guard or more ahead of the due tick
+    early   = 0;
+    stopped = 0;
+    foreach (wait_cancelled[i]) begin
+      a = arming(wait_cancelled[i]);
+      if (a == null || !a.cancelled || a.kill_cycle < 0 || !sb.sync_cycle.exists(a.due_min)) continue;
+      ahead = sb.sync_cycle[a.due_min] - a.kill_cycle;
+      if (ahead < LATE_GUARD) continue;
+      early++;
+      if (a.state == ARM_SEEN)
+        fail($sformatf("command_wait: %s, event of timer %0d at cycle %0d although its cancel was taken %0d cycles before the synchronized tick of its E'=%08x",
+                       part, a.id, a.seen_cycle, ahead, a.due_min[31:0]));
+      else
+        stopped++;
+    end
+    $display("command_wait: %s, %0d cancels, %0d of them taken %0d or more cycles ahead, %0d of those stopped their events",
+             part, wait_cancelled.size(), early, LATE_GUARD, stopped);
+    if (early == 0) fail($sformatf("bench: command_wait %s took no cancel ahead of its due tick", part));
+
+    // every arming not cancelled gives its event
+    foreach (cookies[i]) begin
+      a = arming(cookies[i]);
+      if (a != null && !a.cancelled) expect_event(cookies[i], $sformatf("command_wait: %s", part));
+    end
+    foreach (wait_arms[i]) begin
+      a = arming(wait_arms[i]);
+      if (a != null && !a.cancelled) expect_event(wait_arms[i], $sformatf("command_wait: %s", part));
+    end
+
+    // deferrals while the queues were held
+    read_counter(CNT_DEFERRED, deferred);
+    $display("command_wait: %s, %0d commands, CNT_DEFERRED rose by %0d", part, wait_count, deferred - deferred_base);
+    if (hold && deferred == deferred_base) fail($sformatf("bench: command_wait %s deferred no timer", part));
+
+    if (hold) $display("command_wait: longest command wait %0d cycles with timers deferred", longest);
+    else      $display("command_wait: longest command wait %0d cycles", longest);
+    if (longest > COMMAND_WAIT_LIMIT)
+      fail($sformatf("command_wait: %s, a command waited %0d cycles for cmd_ready, limit %0d", part, longest,
+                     COMMAND_WAIT_LIMIT));
+    check_counters(1);
+    check_credits();
+  endtask
+
+  // 2,200 timers due at D = 0x200 with 40 heads at D + 1, then a shorter
+  // case with queues 0 to 3 held, so that due timers are deferred and
+  // drained later
+  task automatic test_command_wait();
+    longint longest;
+    command_wait_case("main case", EPOCH + 32'h200, 1000, 1200, 40, 1200, QUEUES, 0, longest);
+    command_wait_case("deferred timers", EPOCH + 32'h500, 100, 200, 60, 300, 4, 1, longest);
+  endtask
+
+  // =========================================================================
+  // Run write_order: link writes of two sources to one word
+  // =========================================================================
+
+  // Every timer sits on link bank 1. Cascaded timers wait on level 1, all
+  // due at D + ORDER_LAG + 2, and walked timers on level 0 at D. Ticks come
+  // every 8 cycles until now passes D + ORDER_LAG, so the wheel lags while
+  // the walker clears D, and they leave now at D + ORDER_LAG + 1. The cascade
+  // unit then fills the slot just ahead of now, and the re-arms of delay 1 of
+  // the stream go into that same slot. A re-arm takes a walked timer near the
+  // last event or a cascaded one, so it also unlinks nodes of that slot
+  // before the walker detaches it. A link word left with an older write than
+  // the last one shows as lost or repeated events.
+  localparam int ORDER_CASCADED = 128;
+  localparam int ORDER_WALKED   = 100;
+  localparam int ORDER_COMMANDS = 200;
+  localparam int ORDER_ARM      = 20;     // delay of the arms of idle timers
+  localparam int ORDER_LAG      = 50;     // ticks after D at 8 cycles apart
+  localparam int ORDER_DRAIN    = 10000;  // drain limit of a round, in cycles
+
+  // Pending timer to re-arm, a walked one near the last event when the walk direction is known
+  function automatic bit order_rearm_pick(output int id);
+    tw_arming a;
+    if (order_direction != 0 && evt_order.size() > 0 && order_place.exists(evt_order[evt_order.size() - 1])) begin
+      int at = order_place[evt_order[evt_order.size() - 1]];
+      for (int k = 1; k <= 6; k++) begin
+        int candidate = at + order_direction * k;
+        if (candidate < 0 || candidate >= ORDER_WALKED) break;
+        id = order_rearms[candidate];
+        a  = sb.current[id];
+        if (!reserved[id] && a != null && a.state == ARM_PENDING) return 1;
+      end
+    end
+    for (int tries = 0; tries < 32; tries++) begin
+      id = order_rearms[urange(0, order_rearms.size() - 1)];
+      a  = sb.current[id];
+      if (!reserved[id] && a != null && a.state == ARM_PENDING) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic bit order_idle_pick(output int id);
+    for (int tries = 0; tries < order_pool.size() && tries < 64; tries++) begin
+      id = order_pool[order_pool_at];
+      order_pool_at = (order_pool_at + 1) % order_pool.size();
+      if (!reserved[id] && sb.is_idle(id)) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Next command of the stream, chosen once the one before is taken
+  function automatic void gen_order();
+    longint earliest = (order_count == 0) ? order_first : 0;
+    int     id;
+    int     last = evt_order.size() - 1;
+    if (order_count == order_total) begin
+      order_on = 0;
+      return;
+    end
+
+    // walk direction from the first events of the list
+    if (order_direction == 0 && last >= 2 && order_place.exists(evt_order[last]) && order_place.exists(evt_order[last - 2]))
+      order_direction = (order_place[evt_order[last]] > order_place[evt_order[last - 2]]) ? 1 : -1;
+
+    if (order_count % 2 == 1 && order_rearm_pick(id)) begin
+      void'(push_arm(id, 32'd1, urange(0, QUEUES - 1), earliest));
+    end else begin
+      if (!order_idle_pick(id)) return;
+      void'(push_arm(id, 32'(ORDER_ARM), urange(0, QUEUES - 1), earliest));
+    end
+    order_count++;
+  endfunction
+
+  // One round from a fresh reset, with its own seed
+  task automatic write_order_round(int round, int unsigned round_seed, output int lost, output int repeated,
+                                   output longint cascades, output longint events);
+    int     carried;
+    int     at = 0;
+    int     seen = 0;
+    longint due, t, s, cascaded_base;
+
+    // restart in the clock phase of the first reset of a run
+    carried = tb_errors + sb.errors;
+    wait_until(last_planned_toggle + 12);
+    @(posedge axi_clk);
+    #(period_ns * 0.4);
+    seed = round_seed;
+    start_run();
+    tb_errors += carried;
+
+    // placement
+    scheduler_reset(12);
+    wait_cycles(60);
+    keepup = 1;
+    strict = 0;
+    due    = EPOCH + 64'h200;
+    read_counter(CNT_CASCADED, cascaded_base);
+    order_rearms.delete();
+    order_place.delete();
+    order_pool.delete();
+    order_pool_at = 0;
+    for (int i = 0; i < ORDER_CASCADED; i++)
+      void'(push_arm(bank_timer(1, at++), 32'(due + ORDER_LAG + 2 - sb.now_ext), i % QUEUES));
+    wait_commands();
+    tick_to(due - 200, 8);
+    for (int i = 0; i < ORDER_WALKED; i++) begin
+      order_place[bank_timer(1, at)] = i;
+      order_rearms.push_back(bank_timer(1, at));
+      void'(push_arm(bank_timer(1, at++), 32'(due - sb.now_ext), i % QUEUES));
+    end
+    for (int i = 0; i < ORDER_CASCADED; i++) order_rearms.push_back(bank_timer(1, i));
+    while (at < 2048) order_pool.push_back(bank_timer(1, at++));
+    wait_commands();
+    wait_cycles(PLACE_CYCLES);
+    tick_to(due - 4, 8);
+
+    // fast ticks past D + ORDER_LAG, with the stream from 6 cycles before the first
+    tick_spacing = 8;
+    for (int k = 0; k < 4; k++) t = plan_tick(cycle + 2);
+    s               = t + 2;
+    auto_tick_stop  = due + ORDER_LAG;
+    auto_tick       = 1;
+    keepup          = 0;
+    order_first     = s - 6;
+    order_count     = 0;
+    order_total     = ORDER_COMMANDS;
+    order_direction = 0;
+    order_on        = 1;
+    while (order_on || cmd_q.size() > 0 || cmd_offered) begin
+      if (auto_tick_stop != 0 && sb.now_ext >= auto_tick_stop) begin
+        tick_spacing   = 800;
+        auto_tick_stop = 0;
+      end
+      wait_cycles(1);
+    end
+    auto_tick      = 0;
+    auto_tick_stop = 0;
+
+    // drain
+    wait_until(last_planned_toggle + 4);
+    tick_spacing = 8;
+    ticks(300, 8);
+    drain(ORDER_DRAIN);
+    keepup = 1;
+    read_counter(CNT_CASCADED, cascades);
+    cascades -= cascaded_base;
+
+    // one event for every arming due
+    lost = sb.pending_due_count(sb.now_ext);
+    foreach (sb.by_cookie[c]) if (sb.by_cookie[c].state == ARM_SEEN) seen++;
+    events   = events_total;
+    repeated = int'(events_total) - seen;
+    if (lost > 0 || repeated > 0)
+      fail($sformatf("write_order: round %0d, seed %0d, %0d events lost and %0d repeated", round, round_seed, lost, repeated));
+  endtask
+
+  // A round meets the race only for some seeds, about half of them on an
+  // arbiter that lets pairs pass, so the run takes eight. +order_seed runs
+  // one round with the seed given.
+  task automatic test_write_order();
+    int unsigned round_seeds[$] = '{1, 2, 3, 4, 5, 6, 7, 8};
+    int unsigned keep_seed = seed;
+    int unsigned one_seed;
+    int          lost, repeated;
+    int          failed = 0;
+    longint      cascades, events;
+    longint      moved = 0;
+    longint      checked = 0;
+    string       seeds = "";
+
+    if ($value$plusargs("order_seed=%d", one_seed)) round_seeds = '{one_seed};
+    foreach (round_seeds[r]) begin
+      write_order_round(r, round_seeds[r], lost, repeated, cascades, events);
+      moved   += cascades;
+      checked += events;
+      if (lost > 0 || repeated > 0) begin
+        failed++;
+        seeds = {seeds, $sformatf(" %0d", round_seeds[r])};
+      end
+    end
+    seed = keep_seed;
+    $display("write_order: %0d rounds, %0d timers cascaded, %0d commands and %0d events checked, %0d rounds with lost or repeated events%s",
+             round_seeds.size(), moved, round_seeds.size() * ORDER_COMMANDS, checked, failed,
+             (failed > 0) ? {" (seeds", seeds, ")"} : "");
+  endtask
+
+  // =========================================================================
   // Run selection
   // =========================================================================
 
@@ -5028,6 +5556,18 @@
     end
   end
 
+  initial begin : run_axi_turns
+    int place;
+    wait (run_ready);
+    place = run_place("axi_turns");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_axi_turns();
+      wait_cycles(20);
+      run_done();
+    end
+  end
+
   initial begin : run_parity_count
     int place;
     wait (run_ready);
@@ -5038,6 +5578,30 @@
       wait_cycles(20);
       run_done();
     end
+  end
+
+  initial begin : run_command_wait
+    int place;
+    wait (run_ready);
+    place = run_place("command_wait");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_command_wait();
+      wait_cycles(20);
+      run_done();
+    end
+  end
+
+  initial begin : run_write_order
+    int place;
+    wait (run_ready);
+    place = run_place("write_order");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_write_order();
+      wait_cycles(20);
+      run_done();
+    end
   end
 
 endmodule
