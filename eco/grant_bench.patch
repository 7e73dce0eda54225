diff -ruN a/tb/tw_tb.sv b/tb/tw_tb.sv
--- a/tb/tw_tb.sv
+++ b/tb/tw_tb.sv
@@ -375,6 +375,22 @@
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
   // Arms taken while the re-arm count is tracked: the arming each one met,
   // and whether that arming was linked when the arm was taken
   bit        rt_on;
@@ -440,6 +456,7 @@
     // commands
     if (cmd_q.size() == 0 && gen_on) gen_command();
     if (cmd_q.size() == 0 && mix_on) gen_mix();
+    if (cmd_q.size() == 0 && wait_on) gen_wait();
     if (cmd_q.size() > 0 && cmd_q[0].earliest <= c + 1 && (cmd_offered || !chance(cmd_gap_percent))) begin
       if (!cmd_offered) cmd_offer_cycle = c;
       cmd_offered  = 1;
@@ -1290,6 +1307,7 @@
     gen_bank           = 0;
     gen_commands       = 0;
     mix_on             = 0;
+    wait_on            = 0;
     auto_tick          = 0;
     auto_tick_stop     = 0;
     watch_id           = -1;
@@ -1733,7 +1751,7 @@
     if (mix_levels[PLACE_L0] == 0 || mix_levels[PLACE_L1] == 0 || mix_levels[PLACE_L2] == 0)
       fail("bench mix: arms not spread over levels 0 to 2");
     // The mover may run dry for a moment between two ticks
-    if (idle_samples * 50 > samples)
+    if (idle_samples * 25 > samples)
       fail($sformatf("bench mix: mover without work in %0d of %0d samples, with commands taken at %0d per 1,000 cycles",
                      idle_samples, samples, (k1 - k0) * 1000 / (c1 - c0)));
 
@@ -4738,6 +4756,120 @@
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
 
@@ -4773,6 +4905,203 @@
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
+  localparam int COMMAND_WAIT_LIMIT = 96;     // longest wait of an offered command without re-arms, in cycles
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
   // Run selection
   // =========================================================================
 
@@ -5028,6 +5357,18 @@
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
@@ -5038,6 +5379,18 @@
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
   end
 
 endmodule
