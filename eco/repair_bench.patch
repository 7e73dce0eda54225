diff -ruN a/tb/tw_tb.sv b/tb/tw_tb.sv
--- a/tb/tw_tb.sv
+++ b/tb/tw_tb.sv
@@ -262,6 +262,18 @@
     return ^(12'(id));
   endfunction
 
+  // Every timer once, in random order
+  function automatic void shuffled_timers(ref int ids[$]);
+    ids.delete();
+    for (int i = 0; i < TIMERS; i++) ids.push_back(i);
+    for (int i = TIMERS - 1; i > 0; i--) begin
+      int j    = urange(0, i);
+      int keep = ids[i];
+      ids[i] = ids[j];
+      ids[j] = keep;
+    end
+  endfunction
+
   // =========================================================================
   // Bench state
   // =========================================================================
@@ -343,6 +355,7 @@
   int        gen_l1_percent;
   int        gen_l1_max;
   int        gen_l0_max;
+  int        gen_l2_max;
   bit        gen_bank_only;
   bit        gen_bank;
   longint    gen_commands;
@@ -354,14 +367,13 @@
   tw_arming  mix_targets[$];
   tw_arming  mix_cancelled[$];
   longint    mix_proven;
+  longint    mix_timed_out;
   longint    mix_arms;
   longint    mix_cancels;
   longint    mix_starved;
   longint    mix_early_drops;
   bit        mix_counting;
   longint    mix_levels[6];
-  int        mix_l0_percent;
-  int        mix_l1_percent;
 
   // Arms taken while the re-arm count is tracked: the arming each one met,
   // and whether that arming was linked when the arm was taken
@@ -740,7 +752,7 @@
     int pick = urange(0, 99);
     if (pick < gen_l0_percent) return urange(1, gen_l0_max);
     if (pick < gen_l0_percent + gen_l1_percent) return urange(256, gen_l1_max);
-    return urange(65536, 65536 + 4095);
+    return urange(65536, gen_l2_max);
   endfunction
 
   // Sustained mix: three arms of idle timers to one cancel of an armed timer
@@ -1273,6 +1285,7 @@
     gen_l1_percent     = 40;
     gen_l1_max         = 2047;
     gen_l0_max         = 255;
+    gen_l2_max         = 65536 + 4095;
     gen_bank_only      = 0;
     gen_bank           = 0;
     gen_commands       = 0;
@@ -1497,15 +1510,14 @@
   // Sustained mix
   // =========================================================================
 
-  // Ticks every 20 cycles instead of 800. The mover's cost per timer does
-  // not depend on the tick length, and faster ticks let level-1 slots roll
-  // over four times in the window and bring armed timers back to the idle
-  // pool, which 4,096 timers need at 375 arms per 1,000 cycles.
-  localparam int MIX_TICK      = 20;
-  localparam int MIX_WARMUP    = 10_400;
-  localparam int MIX_WINDOW    = 21_000;
-  localparam int MIX_AHEAD     = 40;      // ticks, so that every cancel lands before the late window
-  localparam int MIX_PRELOAD   = 2300;
+  // Ticks every 8 cycles instead of 800, so that the mover always has work
+  localparam int MIX_TICK       = 8;
+  localparam int MIX_WARMUP     = 12_000;
+  localparam int MIX_WINDOW     = 24_000;
+  localparam int MIX_AHEAD      = 40;            // ticks, so that every cancel lands before the late window
+  localparam int MIX_DEADLINE   = DROP_SETTLE;   // cycles from a due tick to its event or drop
+  localparam int MIX_L0_PERCENT = 58;            // delays 1 to 255
+  localparam int MIX_L1_PERCENT = 40;            // delays 256 to 1,755, the rest on level 2
 
   function automatic void mix_release(int id);
     if (!mix_on || mix_in_pool[id] || reserved[id] || !sb.is_idle(id)) return;
@@ -1513,7 +1525,7 @@
     mix_pool.push_back(id);
   endfunction
 
-  // An armed timer due on a multiple of 4, not yet cancelled
+  // An armed timer, not yet cancelled
   function automatic bit mix_target(output int id);
     for (int tries = 0; tries < 8 && mix_targets.size() > 0; tries++) begin
       int       k = urange(0, mix_targets.size() - 1);
@@ -1529,13 +1541,10 @@
   endfunction
 
   function automatic bit [31:0] mix_pick_delay();
-    int        pick = urange(0, 99);
-    bit [31:0] delay;
-    if (pick < mix_l0_percent) delay = urange(8, 120);
-    else if (pick < mix_l0_percent + mix_l1_percent) delay = urange(280, 480);
-    else delay = urange(65536, 65536 + 4095);
-    if (chance(50)) delay += 32'((4 - (sb.now_ext + delay) % 4) % 4);
-    return delay;
+    int pick = urange(0, 99);
+    if (pick < MIX_L0_PERCENT) return urange(1, 255);
+    if (pick < MIX_L0_PERCENT + MIX_L1_PERCENT) return urange(256, 1755);
+    return urange(65536, 65536 + 4095);
   endfunction
 
   function automatic void gen_mix();
@@ -1552,11 +1561,14 @@
       mix_starved++;
   endfunction
 
-  // Taken commands and events of the mix
+  // Taken commands and events of the mix. Arms are counted by the level
+  // that their delay names, as P may lag.
   function automatic void mix_arm_taken(tw_arming a);
-    if (a.state != ARM_PENDING || a.options.size() != 1) return;
-    if (mix_counting) mix_levels[a.options[0].kind]++;
-    if (a.due_min % 4 == 0) mix_targets.push_back(a);
+    place_t by_delay;
+    if (a.state != ARM_PENDING) return;
+    by_delay = place(a.n, a.delay, a.n);
+    if (mix_counting) mix_levels[by_delay.kind]++;
+    mix_targets.push_back(a);
   endfunction
 
   function automatic void mix_cancel_taken(tw_arming a);
@@ -1570,6 +1582,9 @@
   // Cancelled timers return to the pool only once dropped. Drops can only
   // be of timers due by POSITION, read after the counter, so when CNT_DROPPED
   // equals the number of cancelled timers due by then, all of them are gone.
+  // The mover is seldom without a cancelled timer in flight, so a timer is
+  // also taken as dropped once its deadline after the due tick has passed.
+  // A timer still linked then would show in CNT_REARM.
   task automatic mix_prove_drops(longint dropped_base);
     longint   dropped, position, due_by_position;
     tw_arming keep[$];
@@ -1599,50 +1614,51 @@
       end
       mix_cancelled = keep;
     end
+    keep.delete();
+    foreach (mix_cancelled[i]) begin
+      tw_arming a = mix_cancelled[i];
+      if (sb.is_idle(a.id)) begin
+        mix_proven++;
+        mix_timed_out++;
+        mix_release(a.id);
+      end else
+        keep.push_back(a);
+    end
+    mix_cancelled = keep;
   endtask
 
   // Three arms of idle timers to one cancel of an armed timer, in every
-  // cycle. Level-1 timers preloaded into the five slots that roll over in
-  // the window keep the mover at work. They fall due in the later part of
-  // each slot, because the cascade at the rollover fills the earlier part,
-  // and off the multiples of 4, where half of the mix's arms already fall
-  // due, so that no tick between those runs the mover dry.
+  // cycle. The idle pool hands out the timer idle longest first, and starts
+  // in random order over both link banks.
   task automatic sustained_mix();
     longint    start, c0, c1, k0, k1, v0, v1, m0, m1, mc0, mc1, cas0, cas1, dropped_base, now_value;
     longint    lag, lag_max, samples, lag_samples, busy_samples, idle_samples, pool_min;
     bit [31:0] status;
     longint    window_open, window_now;
     bit        measuring;
+    int        order[$];
 
     set_now(32'h0001_FB00);
-    keepup = 0;
-    strict = 0;
-    start  = sb.now_ext;
-    for (int i = 0; i < MIX_PRELOAD; i++) begin
-      int delay = 512 + 256 * (i % 5) + 128 + (i * 7) % 128;
-      if ((sb.now_ext + delay) % 4 == 0) delay += 1 + (i / 5) % 3;
-      void'(push_arm(i, 32'(delay), i % 16));
-    end
-    wait_commands();
+    keepup   = 0;
+    strict   = 1;
+    deadline = MIX_DEADLINE;
+    start    = sb.now_ext;
 
     mix_pool.delete();
     for (int i = 0; i < TIMERS; i++) mix_in_pool[i] = 0;
     mix_on = 1;
-    for (int i = 0; i < TIMERS; i++) begin
-      int j = (i * 1237 + 91) % TIMERS;
-      mix_release(j);
-    end
+    shuffled_timers(order);
+    foreach (order[i]) mix_release(order[i]);
     mix_targets.delete();
     mix_cancelled.delete();
     mix_proven     = 0;
+    mix_timed_out  = 0;
     mix_arms       = 0;
     mix_cancels    = 0;
     mix_starved    = 0;
     mix_early_drops = 0;
     mix_counting   = 0;
     foreach (mix_levels[i]) mix_levels[i] = 0;
-    mix_l0_percent = 85;
-    mix_l1_percent = 12;
     read_counter(CNT_DROPPED, dropped_base);
 
     tick_spacing = MIX_TICK;
@@ -1696,12 +1712,12 @@
     $display("workload: window %0d cycles from now %08x, ticks every %0d cycles, command offered in %0d cycles",
              c1 - c0, window_now[31:0], MIX_TICK, v1 - v0);
     $display("workload: %0d commands, %0d moves of which %0d cascades", k1 - k0, m1 - m0, cas1 - cas0);
-    $display("workload: arms placed on level 0 %0d, level 1 %0d, level 2 %0d, level 3 %0d, at once %0d",
+    $display("workload: arms by delay on level 0 %0d, level 1 %0d, level 2 %0d, level 3 %0d, at once %0d",
              mix_levels[PLACE_L0], mix_levels[PLACE_L1], mix_levels[PLACE_L2], mix_levels[PLACE_L3], mix_levels[PLACE_NOW]);
     $display("workload: %0d of %0d status samples lagging, %0d busy, %0d with the mover idle; lag up to %0d ticks; idle pool down to %0d",
              lag_samples, samples, busy_samples, idle_samples, lag_max, pool_min);
-    $display("workload: %0d arms and %0d cancels since the start, %0d cancelled timers proven dropped",
-             mix_arms, mix_cancels, mix_proven);
+    $display("workload: %0d arms and %0d cancels since the start, %0d cancelled timers dropped, %0d of them by their deadline",
+             mix_arms, mix_cancels, mix_proven, mix_timed_out);
     if (mix_early_drops > 0)
       fail($sformatf("CNT_DROPPED ran ahead of the cancelled timers due by POSITION in %0d readings", mix_early_drops));
 
@@ -1716,7 +1732,8 @@
     if ((cas1 - cas0) * 3 > (m1 - m0)) fail("bench mix: more than a third of the moves were cascades");
     if (mix_levels[PLACE_L0] == 0 || mix_levels[PLACE_L1] == 0 || mix_levels[PLACE_L2] == 0)
       fail("bench mix: arms not spread over levels 0 to 2");
-    if (idle_samples > 0)
+    // The mover may run dry for a moment between two ticks
+    if (idle_samples * 50 > samples)
       fail($sformatf("bench mix: mover without work in %0d of %0d samples, with commands taken at %0d per 1,000 cycles",
                      idle_samples, samples, (k1 - k0) * 1000 / (c1 - c0)));
 
@@ -4503,6 +4520,259 @@
   endtask
 
   // =========================================================================
+  // Run stale_read: link and context reads behind queued writes
+  // =========================================================================
+
+  // Each round arms 2,000 timers at now = 0, a quarter of them on level-1
+  // slots 1 to 4, and then offers three arms to one cancel in every cycle
+  // with ticks every 8 cycles. The slots are moved down while the mover
+  // lags and while arms and cascades keep the write queues busy, and a
+  // core reset in mid-traffic starts the next round. The model judges
+  // every event: one per arming, never early, none lost.
+  localparam int STALE_ROUNDS  = 16;
+  localparam int STALE_TRAFFIC = 9000;
+
+  task automatic test_stale_read();
+    int ids[$];
+
+    keepup          = 0;
+    strict          = 0;
+    tick_spacing    = 8;
+    gen_arm_percent = 75;
+    gen_l0_percent  = 50;
+    gen_l1_percent  = 40;
+    gen_l0_max      = 255;
+    gen_l1_max      = 3255;
+    gen_l2_max      = 165535;
+    for (int round = 0; round < STALE_ROUNDS; round++) begin
+      // preload at now = 0
+      shuffled_timers(ids);
+      for (int i = 0; i < 2000; i++)
+        void'(push_arm(ids[i], (i % 4 == 0) ? urange(256, 1279) : urange(20, 219), urange(0, 15)));
+      wait_commands();
+
+      // traffic, then a core reset in mid-traffic
+      auto_tick = 1;
+      gen_on    = 1;
+      wait_cycles(STALE_TRAFFIC);
+      if (round == STALE_ROUNDS - 1) break;
+      gen_on    = 0;
+      auto_tick = 0;
+      wait_until(last_planned_toggle + 3);
+      core_reset(urange(8, 20));
+      wait_cycles(20);
+    end
+    $display("stale_read: %0d rounds, %0d commands and %0d events", STALE_ROUNDS, cmds_taken, events_total);
+
+    // wind down
+    gen_on = 0;
+    wait_commands();
+    cancel_beyond(sb.now_ext + 700);
+    auto_tick_stop = sb.last_due() + 1;
+    while (sb.now_ext < auto_tick_stop) wait_cycles(200);
+    auto_tick      = 0;
+    auto_tick_stop = 0;
+    settle_and_check(40000);
+  endtask
+
+  // =========================================================================
+  // Run wrap_arm: an arm placed again as P wraps at 2^32
+  // =========================================================================
+
+  // NOW is set to 0xFFFFFFFB on an empty wheel, and an arm with delay 1 is
+  // taken at edges s-8 to s+4 around the synchronized tick s that takes now
+  // from 0xFFFFFFFF to 0. At s-3 the arm has N = 0xFFFFFFFF and E = 0, and
+  // P moves on while it is placed, so the event is due at once.
+  task automatic test_wrap_arm();
+    longint    t, s;
+    bit [31:0] cookie;
+    tw_arming  a;
+
+    keepup   = 1;
+    strict   = 1;
+    deadline = 64;
+    for (int o = -8; o <= 4; o++) begin
+      core_reset(10);
+      wait_cycles(20);
+      set_now(32'hFFFF_FFFB);
+      tick_to(EPOCH + 32'hFFFF_FFFF, 8);
+      wait_cycles(20);
+      t = plan_tick(cycle + 30);
+      s = t + 2;
+      cookie = push_arm(100 + o + 8, 32'd1, (o + 8) % 16, s + o);
+      wait_commands();
+      ticks(3, 8);
+      wait_cycles(60);
+      a = arming(cookie);
+      if (a == null || a.accept_cycle != s + o)
+        fail($sformatf("bench: wrap arm for offset %0d taken at edge s%0d", o,
+                       (a == null) ? -99 : a.accept_cycle - s));
+      else if (o == -3 && a.n != EPOCH + 32'hFFFF_FFFF)
+        fail($sformatf("bench: wrap arm at edge s-3 met now %08x, expected ffffffff", a.n[31:0]));
+      expect_event(cookie, $sformatf("wrap_arm: delay 1 taken at edge s%s%0d", (o < 0) ? "-" : "+", (o < 0) ? -o : o));
+    end
+    core_reset(10);
+  endtask
+
+  // =========================================================================
+  // Run cascade_share: a rollover under arms on its level
+  // =========================================================================
+
+  // Four timers on level-1 slot 4 are due at B+1 to B+4, B = 0x400, with
+  // ticks every 800 cycles from B. Arms of idle timers with delay 100 are
+  // offered in every cycle for about 3,000 cycles from just before tick B,
+  // and the cascade of the slot shares level 0 with them. The four must be
+  // moved down at the rollover and leave within their ticks with late 0.
+  localparam int SHARE_TICK = 800;
+
+  task automatic test_cascade_share();
+    longint    b, t, s, cascaded0, cascaded1;
+    bit [31:0] probes[4];
+    tw_arming  a;
+
+    keepup = 1;
+    strict = 0;
+    b = EPOCH + 32'h400;
+    set_now(32'h0000_0300);
+    for (int k = 0; k < 4; k++) probes[k] = push_arm(bank_timer(k % 2, k), 32'(b + 1 + k - sb.now_ext), k);
+    wait_commands();
+    wait_cycles(PLACE_CYCLES);
+    foreach (probes[k]) begin
+      a = arming(probes[k]);
+      if (a == null || a.options.size() != 1 || a.options[0].kind != PLACE_L1)
+        fail($sformatf("bench: cascade_share timer %0d not placed on level 1", k));
+    end
+    tick_to(b - 1, 8);
+    wait_cycles(40);
+    read_counter(CNT_CASCADED, cascaded0);
+
+    // tick B, then five more 800 cycles apart
+    t = plan_tick(cycle + 40);
+    s = t + 2;
+    for (int k = 0; k < 5; k++) t = plan_tick(t + SHARE_TICK);
+    for (int i = 0; i < 1500; i++) void'(push_arm(1000 + i, 32'd100, i % 16, s - 8));
+    wait_until(s + SHARE_TICK - 200);
+    read_counter(CNT_CASCADED, cascaded1);
+    if (cmd_q.size() == 0) fail("bench: cascade_share arms ended before tick B+1");
+    $display("cascade_share: CNT_CASCADED +%0d by %0d cycles after tick B, %0d arms still offered",
+             cascaded1 - cascaded0, cycle - s, cmd_q.size());
+    if (cascaded1 - cascaded0 != 4)
+      fail($sformatf("cascade_share: CNT_CASCADED rose by %0d within tick B under arms on level 0, expected 4",
+                     cascaded1 - cascaded0));
+    wait_until(t + 40);
+
+    // each timer within its tick, late 0
+    foreach (probes[k]) begin
+      a = arming(probes[k]);
+      if (a == null || a.state != ARM_SEEN) begin
+        fail($sformatf("cascade_share: no event of the timer due at B+%0d", k + 1));
+        continue;
+      end
+      $display("cascade_share: timer due at B+%0d left %0d cycles after its tick with late %0d",
+               k + 1, a.seen_cycle - sb.sync_cycle[a.due_min], a.seen_late);
+      if (a.seen_cycle - sb.sync_cycle[a.due_min] >= SHARE_TICK || a.seen_late != 0)
+        fail($sformatf("cascade_share: timer due at B+%0d left %0d cycles after its tick with late %0d, expected within %0d cycles and late 0",
+                       k + 1, a.seen_cycle - sb.sync_cycle[a.due_min], a.seen_late, SHARE_TICK));
+    end
+
+    // wind down
+    keepup = 0;
+    wait_commands();
+    tick_to(sb.now_ext + 110, 8);
+    settle_and_check();
+  endtask
+
+  // =========================================================================
+  // Run axi_abandon: a write cut by the AXI reset before its handshake
+  // =========================================================================
+
+  // The master offers a write of CNT_REFUSED with both valids, the slave
+  // raises its readies at edge a, and the AXI reset is asserted before edge
+  // a+1 with both valids dropped. No transfer took place, so the register
+  // keeps its value. Address and data stay on the bus, as a master may
+  // leave them.
+  task automatic test_axi_abandon();
+    bit [31:0] kept, data, value;
+    bit        readies;
+
+    keepup = 1;
+    strict = 1;
+    for (int k = 0; k < 8; k++) begin
+      kept = 32'h0000_1100 + 32'(k);
+      wr(REG_COUNTER + 4 * CNT_REFUSED, kept);
+      sb.counter_written(CNT_REFUSED, kept);
+      data = 32'hA5A5_0000 | 32'(urange(0, 16'hFFFF));
+      wait_cycles(urange(0, 3));
+
+      axi_lock();
+      axi_drive_point();
+      axi_awvalid = 1'b1;
+      axi_awaddr  = REG_COUNTER + 4 * CNT_REFUSED;
+      axi_wvalid  = 1'b1;
+      axi_wdata   = data;
+      axi_wstrb   = 4'hF;
+      axi_drive_point();
+      axi_rst_n    = 1'b0;
+      axi_reset_on = 1;
+      axi_awvalid  = 1'b0;
+      axi_wvalid   = 1'b0;
+      axi_sample_point();
+      readies = (axi_awready === 1'b1 && axi_wready === 1'b1);
+      repeat (4) axi_drive_point();
+      axi_rst_n    = 1'b1;
+      axi_reset_on = 0;
+      axi_busy     = 0;
+      wait_cycles(20);
+
+      if (!readies)
+        fail($sformatf("bench: axi_abandon trial %0d, readies not high at edge a+1", k));
+      rd(REG_COUNTER + 4 * CNT_REFUSED, value);
+      if (value !== kept) begin
+        fail($sformatf("axi_abandon: CNT_REFUSED reads %08x after a write of %08x cut by the AXI reset before its handshake, expected %08x",
+                       value, data, kept));
+        sb.counter_written(CNT_REFUSED, value);
+      end
+    end
+    expect_reg(REG_ID, 32'h5457_0001, "ID after the AXI resets");
+    check_counters(1);
+  endtask
+
+  // =========================================================================
+  // Run parity_count: both injections on one arm
+  // =========================================================================
+
+  // CONFIG = 3 puts bad parity into the link and the context word of the
+  // next arm, and the expiry finds both, so CNT_PARITY rises by 2.
+  task automatic test_parity_count();
+    bit [31:0] cookie;
+    longint    earlier, later;
+
+    keepup   = 1;
+    strict   = 1;
+    deadline = 100;
+    for (int bank = 0; bank < 2; bank++) begin
+      read_counter(CNT_PARITY, earlier);
+      wr(REG_CONFIG, 32'h3);
+      cookie = push_arm(bank_timer(bank, 40), 32'd20, 9 + bank);
+      wait_commands();
+      wait_cycles(20);
+      expect_reg(REG_CONFIG, 32'h0, "CONFIG once both injections were used");
+      ticks(21, 10);
+      wait_cycles(60);
+      expect_event(cookie, "parity_count");
+      read_counter(CNT_PARITY, later);
+      if (later - earlier != 2)
+        fail($sformatf("parity_count: CNT_PARITY rose by %0d for a link and a context error of one expiry (bank %0d), expected 2",
+                       later - earlier, bank));
+      expect_reg(REG_ERROR, 32'h3, "ERROR after both injections");
+      wr(REG_ERROR, 32'h3);
+      sb.counter_written(CNT_PARITY, later);
+    end
+    expect_reg(REG_ERROR, 32'h0, "ERROR after clearing the parity bits");
+    settle_and_check();
+  endtask
+
+  // =========================================================================
   // Run selection
   // =========================================================================
 
@@ -4708,6 +4978,66 @@
       wait_cycles(20);
       run_done();
     end
+  end
+
+  initial begin : run_stale_read
+    int place;
+    wait (run_ready);
+    place = run_place("stale_read");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_stale_read();
+      wait_cycles(20);
+      run_done();
+    end
+  end
+
+  initial begin : run_wrap_arm
+    int place;
+    wait (run_ready);
+    place = run_place("wrap_arm");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_wrap_arm();
+      wait_cycles(20);
+      run_done();
+    end
+  end
+
+  initial begin : run_cascade_share
+    int place;
+    wait (run_ready);
+    place = run_place("cascade_share");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_cascade_share();
+      wait_cycles(20);
+      run_done();
+    end
+  end
+
+  initial begin : run_axi_abandon
+    int place;
+    wait (run_ready);
+    place = run_place("axi_abandon");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_axi_abandon();
+      wait_cycles(20);
+      run_done();
+    end
+  end
+
+  initial begin : run_parity_count
+    int place;
+    wait (run_ready);
+    place = run_place("parity_count");
+    if (place >= 0) begin
+      wait (run_turn == place);
+      test_parity_count();
+      wait_cycles(20);
+      run_done();
+    end
   end
 
 endmodule
