diff --git a/rtl/tw_expire.sv b/rtl/tw_expire.sv
index ba97774..965785c 100644
--- a/rtl/tw_expire.sv
+++ b/rtl/tw_expire.sv
@@ -194,6 +194,47 @@ module tw_expire
     stored      = push & ~bypass_used;
   end
 
+  // ---------------------------------------------------------------------------
+  // Waiting-list age
+  // ---------------------------------------------------------------------------
+  // A list is old once now has reached two multiples of 1,024 while it held a
+  // timer, and a drain staged from an old list reads 255. Only the walker
+  // (source 0) carries drains. A timer deferred more than 512 ticks late, by
+  // the 512-tick blocks of now and its due tick, keeps the low bits of
+  // now - 1024, so that it reads 255 for any wait of a list that is not old.
+  logic        now10_q;
+  logic        step;
+  logic [15:0] wl_seen1;
+  logic [15:0] wl_seen2;
+  logic        src0_drain;
+  logic [3:0]  src0_queue;
+  logic        old_drain;
+  logic [22:0] defer_blocks;
+  logic        defer_late;
+  logic [11:0] defer_due;
+
+  assign step = now[10] != now10_q;
+
+  always_ff @(posedge clk) begin
+    now10_q  <= now[10];
+    wl_seen1 <= wl_valid & (wl_seen1 | {16{step}});
+    wl_seen2 <= wl_valid & (wl_seen2 | (wl_seen1 & {16{step}}));
+  end
+
+  always_comb begin
+    if (fill[0] != 2'd0) begin
+      src0_drain = entry[0][0].drain;
+      src0_queue = entry[0][0].queue;
+    end else begin
+      src0_drain = push[0] && req[0].drain;
+      src0_queue = req[0].queue;
+    end
+    old_drain    = src0_drain && wl_seen2[src0_queue];
+    defer_blocks = now[31:9] - queued.due[31:9];
+    defer_late   = defer_blocks > 23'd1;
+    defer_due    = defer_late ? {now[11:10] - 2'd1, now[9:0]} : queued.due[11:0];
+  end
+
   // ---------------------------------------------------------------------------
   // Outputs
   // ---------------------------------------------------------------------------
@@ -204,7 +245,7 @@ module tw_expire
   always_comb begin
     stage_en    = do_stage;
     stage_queue = q;
-    stage_data  = {late, cur.id, cur.cookie};
+    stage_data  = {late | {8{old_drain}}, cur.id, cur.cookie};
     clr_en      = do_drop || do_stage;
     clr_id      = cur.id;
 
@@ -212,7 +253,7 @@ module tw_expire
     joined.next       = wl_valid[dq] ? wl_head[dq] : queued.id;
     joined.prev       = queued.id;
     joined.tail       = !wl_valid[dq];
-    {joined.spare, joined.level, joined.sub} = queued.due[11:0];
+    {joined.spare, joined.level, joined.sub} = defer_due;
     joined            = mark_link(joined, 1'b0);
 
     old_head          = '0;
@@ -312,7 +353,7 @@ module tw_expire
         wl_valid[dq] <= 1'b1;
         wl_head[dq]  <= queued.id;
         wl_next[dq]  <= wl_valid[dq] ? wl_head[dq] : queued.id;
-        wl_due[dq]   <= queued.due[11:0];
+        wl_due[dq]   <= defer_due;
       end
       if (set_list) begin
         wl_valid[set_queue] <= !set_empty;
diff --git a/tb/tw_model.sv b/tb/tw_model.sv
index 8c75e3d..c84d4b6 100644
--- a/tb/tw_model.sv
+++ b/tb/tw_model.sv
@@ -20,6 +20,11 @@ package tw_model_pkg;
   localparam int     STAGE_DEPTH = 2;
   localparam int     LATE_GUARD  = 256;                // cycles before a due tick that a cancel always wins
   localparam int     DROP_SETTLE = 5000;               // cycles a lagging mover may take to drop a due timer
+  localparam int     LATE_TOP    = 255;
+  localparam longint AGE_STEP    = 1024;               // ticks between steps of a waiting list's age
+  localparam int     AGE_TOP     = 2;
+  localparam int     AGE_MARGIN  = 2;                  // cycles kept clear on either side of a step
+  localparam int     RETIRE_CYCLES = 1000;             // cycles with credits by which a drain has dropped a cancelled timer
 
   // Counter order follows the register map from 0x040
   localparam int CNT_ARM         = 0;
@@ -256,6 +261,16 @@ package tw_model_pkg;
     longint          seen_cycle;
     int              seen_late;
     bit              reported;
+    int              walk_bound;
+    bit              counted;
+
+    // late as predicted at the event, and the least lateness at staging
+    longint          stage_lateness;
+    int              want_lo;
+    int              want_hi;
+    bit              want_top;
+    bit              waited;
+    bit              top_only;
 
     function string describe();
       string text;
@@ -296,6 +311,25 @@ package tw_model_pkg;
     longint      first_event_cycle[longint];
     longint      last_event_cycle[longint];
 
+    // Waiting lists, bounded from the ports. The due set of a queue holds
+    // the armings that may be due inside the block and have not left.
+    tw_arming    due_set[QUEUES][int unsigned];
+    tw_arming    walk_set[QUEUES][int unsigned];
+    tw_arming    join_by_due[longint][$];
+    longint      busy_from[QUEUES];
+    longint      cover_from[QUEUES];
+    longint      cover_start[QUEUES][$];
+    longint      cover_end[QUEUES][$];
+    longint      step_cycles[$];
+    longint      sent_cycle[QUEUES][$];
+    longint      sent_now[QUEUES][$];
+
+    // late checks of the run
+    longint      late_checked;
+    longint      late_waited;
+    longint      late_forced;
+    longint      late_unsure;
+
     function new();
       errors      = 0;
       error_limit = 40;
@@ -323,6 +357,12 @@ package tw_model_pkg;
       due_watch.delete();
       first_event_cycle.delete();
       last_event_cycle.delete();
+      lists_clear();
+      step_cycles.delete();
+      late_checked = 0;
+      late_waited  = 0;
+      late_forced  = 0;
+      late_unsure  = 0;
       foreach (cnt_lo[i]) begin
         cnt_lo[i] = 0;
         cnt_hi[i] = 0;
@@ -350,11 +390,17 @@ package tw_model_pkg;
       tw_arming   list[$];
       late_note_t notes[$];
       sync_cycle[value] = sync_at;
+      if (value % AGE_STEP == 0) add_step(sync_at + 1);
       if (kill_by_due.exists(value)) begin
         list = kill_by_due[value];
         kill_by_due.delete(value);
         foreach (list[i]) resolve_kill(list[i], sync_at);
       end
+      if (join_by_due.exists(value)) begin
+        list = join_by_due[value];
+        join_by_due.delete(value);
+        foreach (list[i]) join_due(list[i], sync_at);
+      end
       if (notes_by_due.exists(value)) begin
         notes = notes_by_due[value];
         notes_by_due.delete(value);
@@ -415,12 +461,18 @@ package tw_model_pkg;
         if (by_cookie[c].state == ARM_KILL_PENDING) by_cookie[c].state = ARM_FORBIDDEN;
       foreach (current[i])
         if (current[i] != null && link_state(i, cycle) != LINK_NO) current[i].stranded = 1;
+      if (now_ext[10] != value[10]) add_step(cycle);
       now_ext = value;
       sync_cycle.delete();
       kill_by_due.delete();
       pend_by_due.delete();
       drop_by_due.delete();
       notes_by_due.delete();
+      join_by_due.delete();
+      for (int q = 0; q < QUEUES; q++) begin
+        sent_cycle[q].delete();
+        sent_now[q].delete();
+      end
     endfunction
 
     // ---------------------------------------------------------------------
@@ -428,7 +480,7 @@ package tw_model_pkg;
     // ---------------------------------------------------------------------
 
     function tw_arming arm(longint cyc, int id, longint unsigned delay, int queue, int unsigned cookie,
-                           longint n, longint p_lo, longint p_hi, bit strict, int deadline);
+                           longint n, longint p_lo, longint p_hi, bit strict, int deadline, int walk = 0);
       tw_arming a, old;
       link_e    linked;
       a = new();
@@ -440,6 +492,8 @@ package tw_model_pkg;
       a.delay        = delay;
       a.strict       = strict;
       a.deadline     = deadline;
+      a.walk_bound   = walk;
+      a.counted      = 0;
       a.maybe_until  = -1;
       a.kill_cycle   = -1;
       a.seen_cycle   = -1;
@@ -470,8 +524,10 @@ package tw_model_pkg;
           cnt_hi[CNT_REARM]++;
           old.superseded = 1;
           if (old.state == ARM_PENDING || old.state == ARM_KILL_PENDING) old.state = ARM_MAYBE;
+          if (old.counted) review_cover(old.queue, cyc);
         end
         current[id] = a;
+        schedule_join(a);
         return a;
       end
 
@@ -495,6 +551,7 @@ package tw_model_pkg;
       end
       current[id] = a;
       pend_by_due[a.due_max].push_back(a);
+      schedule_join(a);
       return a;
     endfunction
 
@@ -535,7 +592,10 @@ package tw_model_pkg;
             error($sformatf("position range now allows a refusal the bench cannot follow: %s", a.describe()));
           else begin
             a.options.push_back(extra[i]);
-            if (extra[i].due < a.due_min) a.due_min = extra[i].due;
+            if (extra[i].due < a.due_min) begin
+              a.due_min = extra[i].due;
+              schedule_join(a);
+            end
             if (extra[i].due > a.due_max) begin
               // keep the missing-event check on the latest outcome
               a.due_max = extra[i].due;
@@ -558,6 +618,7 @@ package tw_model_pkg;
       if (due_reached(a.due_min)) begin
         a.state       = ARM_MAYBE;
         a.maybe_until = -1;
+        if (a.counted) review_cover(a.queue, cyc);
       end else begin
         a.state = ARM_KILL_PENDING;
         kill_by_due[a.due_min].push_back(a);
@@ -628,20 +689,163 @@ package tw_model_pkg;
       end
     endfunction
 
+    // ---------------------------------------------------------------------
+    // Waiting lists
+    // ---------------------------------------------------------------------
+
+    // The ports show neither the FIFOs nor the lists, so each list is
+    // bounded from outside. A deferral needs a full FIFO, so a list can fill
+    // only once STAGE_DEPTH + 1 armings of its queue are due and unsent, and
+    // it is empty once none is. That busy span bounds the age from above.
+    // From below, a timer that the mover has surely handed on by its walk
+    // bound and that is staged later must have waited, and STAGE_DEPTH + 1
+    // such timers unsent mean that the list holds one. These covers, joined
+    // by the staged timer's own wait, bound the age from below.
+
+    function void lists_clear();
+      for (int q = 0; q < QUEUES; q++) begin
+        foreach (due_set[q][c]) due_set[q][c].counted = 0;
+        due_set[q].delete();
+        walk_set[q].delete();
+        busy_from[q]  = -1;
+        cover_from[q] = -1;
+        cover_start[q].delete();
+        cover_end[q].delete();
+        sent_cycle[q].delete();
+        sent_now[q].delete();
+      end
+      join_by_due.delete();
+    endfunction
+
+    function void add_step(longint at_cycle);
+      step_cycles.push_back(at_cycle);
+      if (step_cycles.size() > 8) void'(step_cycles.pop_front());
+    endfunction
+
+    // Steps of now[10] in a range of cycles, counted up to the top age
+    function int steps_in(longint from_cycle, longint to_cycle);
+      int count = 0;
+      foreach (step_cycles[i])
+        if (step_cycles[i] >= from_cycle && step_cycles[i] <= to_cycle) count++;
+      return (count > AGE_TOP) ? AGE_TOP : count;
+    endfunction
+
+    function void schedule_join(tw_arming a);
+      if (a.counted) return;
+      if (due_reached(a.due_min)) join_due(a, cycle);
+      else join_by_due[a.due_min].push_back(a);
+    endfunction
+
+    function void join_due(tw_arming a, longint cyc);
+      int q = a.queue;
+      if (a.counted || a.state == ARM_SEEN || a.state == ARM_FORBIDDEN || a.state == ARM_REFUSED) return;
+      a.counted = 1;
+      due_set[q][a.cookie] = a;
+      if (a.walk_bound > 0) walk_set[q][a.cookie] = a;
+      if (due_set[q].num() > STAGE_DEPTH && busy_from[q] < 0) busy_from[q] = cyc;
+    endfunction
+
+    function void leave_due(tw_arming a, longint cyc);
+      int q = a.queue;
+      if (!a.counted) return;
+      a.counted = 0;
+      due_set[q].delete(a.cookie);
+      if (walk_set[q].exists(a.cookie)) walk_set[q].delete(a.cookie);
+      if (due_set[q].num() == 0) busy_from[q] = -1;
+      review_cover(q, cyc);
+    endfunction
+
+    // Cycle by which the mover has surely handed the timer to the expiry
+    // stage, and deferred it if its FIFO was full
+    function longint handed_cycle(tw_arming a);
+      if (a.walk_bound <= 0 || !sync_cycle.exists(a.due_max)) return UNBOUNDED;
+      return sync_cycle[a.due_max] + a.walk_bound;
+    endfunction
+
+    // Called whenever an arming of the queue leaves or loses its event. A
+    // cover closes at the first such change that leaves fewer than
+    // STAGE_DEPTH + 1 handed armings.
+    function void review_cover(int q, longint cyc);
+      longint handed[$];
+      foreach (walk_set[q][c]) begin
+        longint h;
+        if (walk_set[q][c].state != ARM_PENDING) continue;
+        h = handed_cycle(walk_set[q][c]);
+        if (h <= cyc) handed.push_back(h);
+      end
+      if (handed.size() > STAGE_DEPTH) begin
+        if (cover_from[q] < 0) begin
+          handed.sort();
+          cover_from[q] = handed[STAGE_DEPTH];
+        end
+      end else if (cover_from[q] >= 0) begin
+        cover_start[q].push_back(cover_from[q]);
+        cover_end[q].push_back(cyc - 2);
+        cover_from[q] = -1;
+        if (cover_end[q].size() > 8) begin
+          void'(cover_start[q].pop_front());
+          void'(cover_end[q].pop_front());
+        end
+      end
+    endfunction
+
+    // Least age of the list at a staging no earlier than stage_from, for a
+    // timer that has sat in it since handed_at
+    function int sure_age(int q, longint handed_at, longint stage_from);
+      longint start = handed_at;
+      if (cover_from[q] >= 0 && cover_from[q] < start) start = cover_from[q];
+      for (int i = cover_end[q].size() - 1; i >= 0; i--)
+        if (cover_end[q][i] + 1 >= start && cover_start[q][i] < start) start = cover_start[q][i];
+      return steps_in(start + AGE_MARGIN, stage_from - AGE_MARGIN);
+    endfunction
+
+    // A cancelled or replaced timer may stay in its list until a drain drops
+    // it. Once its queue has had credits for RETIRE_CYCLES with no event
+    // owed, the drain has run and the timer is taken to be gone.
+    function void retire_maybe(int q, longint cyc);
+      tw_arming stale[$];
+      foreach (due_set[q][c]) begin
+        tw_arming a = due_set[q][c];
+        if (a.state == ARM_PENDING) return;
+        if (sync_cycle.exists(a.due_max) && sync_cycle[a.due_max] + RETIRE_CYCLES > cyc) continue;
+        stale.push_back(a);
+      end
+      foreach (stale[i]) leave_due(stale[i], cyc);
+    endfunction
+
     // ---------------------------------------------------------------------
     // Events
     // ---------------------------------------------------------------------
 
-    // now_in_cycle is now during the cycle in which evt_valid was high
+    // now_in_cycle is now during the cycle in which evt_valid was high.
     // late_floor is the least late that the block can give, learnt from a
-    // reading of POSITION below the due tick
+    // reading of POSITION below the due tick.
+    //
+    // late is taken at staging, which the ports do not show. The event
+    // STAGE_DEPTH places ahead in the same queue had left by then, and this
+    // one had not, so now at staging lies between the two readings, and
+    // late must be min(255, now - E') for a now in that window. A waiting
+    // timer must read 255 instead when its list has surely reached age 2.
+    // Where the two bounds on the age disagree, 255 passes as well. The sure
+    // bound keeps AGE_MARGIN cycles clear of a step on either side, as the
+    // cycle in which a list fills is known only to within the walk bound.
     function void event_seen(longint cyc, longint now_in_cycle, int queue, bit [51:0] data, int late_floor = 0);
       tw_arming    a;
       int          late;
       int          id;
       int unsigned cookie;
       bit          timing_ok;
+      bit          recorded;
       longint      since;
+      longint      lo_now;
+      longint      lo_cycle;
+      longint      prev_now;
+      longint      handed;
+      int          age_hi;
+      int          want_lo;
+      int          want_hi;
+      bit          waited;
+      bit          top_only;
       string       why;
 
       late   = data[51:44];
@@ -651,6 +855,22 @@ package tw_model_pkg;
       events_seen_queue[queue]++;
       foreach (seen_since[i]) seen_since[i]++;
 
+      // staging window
+      lo_now   = 0;
+      lo_cycle = -1;
+      if (sent_now[queue].size() >= STAGE_DEPTH) begin
+        lo_now   = sent_now[queue][sent_now[queue].size() - STAGE_DEPTH];
+        lo_cycle = sent_cycle[queue][sent_cycle[queue].size() - STAGE_DEPTH];
+      end
+      prev_now = now_in_cycle;
+      if (sync_cycle.exists(now_in_cycle) && sync_cycle[now_in_cycle] + 2 >= cyc) prev_now--;
+      sent_now[queue].push_back(prev_now);
+      sent_cycle[queue].push_back(cyc - 2);
+      if (sent_now[queue].size() > STAGE_DEPTH) begin
+        void'(sent_now[queue].pop_front());
+        void'(sent_cycle[queue].pop_front());
+      end
+
       if (!by_cookie.exists(cookie)) begin
         error($sformatf("event of unknown arming: timer %0d queue %0d cookie %08x late %0d now %08x",
                         id, queue, cookie, late, now_in_cycle[31:0]));
@@ -670,12 +890,26 @@ package tw_model_pkg;
                            error($sformatf("event after reset took effect: %s", a.describe()));
                          a.state      = ARM_SEEN;
                          a.seen_cycle = cyc;
+                         leave_due(a, cyc);
                          return;
                        end
         default: ;
       endcase
 
+      // age bounds of the queue's list
+      review_cover(queue, cyc);
+      if (!a.counted)
+        age_hi = AGE_TOP;
+      else if (busy_from[queue] < 0)
+        age_hi = 0;
+      else
+        age_hi = steps_in(busy_from[queue] - AGE_MARGIN, cyc);
+      handed   = handed_cycle(a);
+      waited   = a.state == ARM_PENDING && handed < UNBOUNDED && handed + AGE_MARGIN < lo_cycle;
+      top_only = waited && sure_age(queue, handed, lo_cycle) >= AGE_TOP;
+
       timing_ok = 0;
+      recorded  = 0;
       why = "";
       foreach (a.options[i]) begin
         if (a.options[i].kind == PLACE_REFUSED) continue;
@@ -683,10 +917,38 @@ package tw_model_pkg;
           why = {why, $sformatf(" early for E'=%08x;", a.options[i].due[31:0])};
           continue;
         end
-        since = now_in_cycle - a.options[i].due;
-        if (longint'(late) > ((since > 255) ? 255 : since)) begin
-          why = {why, $sformatf(" late %0d above %0d for E'=%08x;", late, since, a.options[i].due[31:0])};
-          continue;
+        since   = now_in_cycle - a.options[i].due;
+        want_hi = (since > LATE_TOP) ? LATE_TOP : int'(since);
+        want_lo = 0;
+        if (lo_now > a.options[i].due)
+          want_lo = (lo_now - a.options[i].due > LATE_TOP) ? LATE_TOP : int'(lo_now - a.options[i].due);
+        if (top_only) begin
+          want_lo = LATE_TOP;
+          want_hi = LATE_TOP;
+        end
+        if (!recorded) begin
+          a.stage_lateness = (lo_now > a.options[i].due) ? lo_now - a.options[i].due : 0;
+          a.want_lo  = want_lo;
+          a.want_hi  = want_hi;
+          a.want_top = age_hi >= AGE_TOP;
+          a.waited   = waited;
+          a.top_only = top_only;
+          recorded   = 1;
+        end
+        if (late != LATE_TOP || age_hi < AGE_TOP || top_only) begin
+          if (late > want_hi) begin
+            why = {why, $sformatf(" late %0d above %0d for E'=%08x;", late, want_hi, a.options[i].due[31:0])};
+            continue;
+          end
+          if (late < want_lo) begin
+            if (top_only)
+              why = {why, $sformatf(" late %0d, expected 255 as the list has surely reached age 2 for E'=%08x;",
+                                    late, a.options[i].due[31:0])};
+            else
+              why = {why, $sformatf(" late %0d below %0d, as now was %08x or more at staging, for E'=%08x;",
+                                    late, want_lo, lo_now[31:0], a.options[i].due[31:0])};
+            continue;
+          end
         end
         if (late < late_floor) begin
           why = {why, $sformatf(" late %0d below %0d, as POSITION was short of E'=%08x while now ran on;",
@@ -706,6 +968,11 @@ package tw_model_pkg;
         error($sformatf("event timing: seen at cycle %0d with now %08x late %0d:%s %s",
                         cyc, now_in_cycle[31:0], late, why, a.describe()));
 
+      late_checked++;
+      if (waited) late_waited++;
+      if (top_only) late_forced++;
+      else if (recorded && a.want_top && a.want_hi < LATE_TOP) late_unsure++;
+
       if (a.state == ARM_PENDING) begin
         if (!first_event_cycle.exists(a.due_max)) first_event_cycle[a.due_max] = cyc;
         last_event_cycle[a.due_max] = cyc;
@@ -714,6 +981,7 @@ package tw_model_pkg;
       a.seen_cycle = cyc;
       a.seen_late  = late;
       if (current[id] == a) current[id] = null;
+      leave_due(a, cyc);
     endfunction
 
     // Events that a keeping-up wheel owes by now
@@ -791,6 +1059,7 @@ package tw_model_pkg;
       notes_by_due.delete();
       drop_log.delete();
       due_watch.delete();
+      lists_clear();
     endfunction
 
     // Counters restart from zero when the reset ends
diff --git a/tb/tw_tb.sv b/tb/tw_tb.sv
index 9039e0b..cde1c97 100644
--- a/tb/tw_tb.sv
+++ b/tb/tw_tb.sv
@@ -253,6 +253,7 @@ module tw_tb;
     longint    earliest;
     bit        strict;
     int        deadline;
+    int        walk;
   } command_t;
 
   command_t  cmd_q[$];
@@ -269,6 +270,7 @@ module tw_tb;
   longint    p_force_hi;
   bit        strict;
   int        deadline;
+  int        walk_bound;
   longint    p_known;
 
   // ticks
@@ -295,6 +297,7 @@ module tw_tb;
   int        crd_extra[QUEUES];
   bit        crd_overflow_seen;
   bit        link_low_prev;
+  longint    credit_since[QUEUES];
 
   // resets
   bit        core_reset_on;
@@ -493,10 +496,10 @@ module tw_tb;
           p_lo = position_low(edge_at);
           if (p_force_hi > 0) begin
             a = sb.arm(edge_at, cmd.id, cmd.delay, cmd.queue, cmd.cookie, sb.now_ext, p_lo, p_force_hi,
-                       cmd.strict, cmd.deadline);
+                       cmd.strict, cmd.deadline, cmd.walk);
           end else begin
             a = sb.arm(edge_at, cmd.id, cmd.delay, cmd.queue, cmd.cookie, sb.now_ext, p_lo, sb.now_ext,
-                       cmd.strict, cmd.deadline);
+                       cmd.strict, cmd.deadline, cmd.walk);
             recent_arms.push_back(a);
           end
           if (mix_on) mix_arm_taken(a);
@@ -572,10 +575,14 @@ module tw_tb;
       end
     end
     link_low_prev = (crd_link_drv == 1'b0);
+    for (int i = 0; i < QUEUES; i++)
+      if (sched_out[i] == 0 || crd_link_drv == 1'b0 || evt_link_up !== 1'b1) credit_since[i] = c;
 
     if (c % 32 == 0) begin
       sb.cycle = edge_at;
       sb.check_deadlines(edge_at);
+      for (int i = 0; i < QUEUES; i++)
+        if (c - credit_since[i] > RETIRE_CYCLES && sb.due_set[i].num() > 0) sb.retire_maybe(i, edge_at);
     end
     if (watchdog_cycles > 0 && c > watchdog_cycles) begin
       fail($sformatf("watchdog: run still going at cycle %0d", c));
@@ -628,6 +635,7 @@ module tw_tb;
     cmd.earliest = earliest;
     cmd.strict   = strict;
     cmd.deadline = deadline;
+    cmd.walk     = walk_bound;
     reserved[id] = 1;
     cmd_q.push_back(cmd);
     return cmd.cookie;
@@ -1205,6 +1213,7 @@ module tw_tb;
     p_force_hi         = 0;
     strict             = 1;
     deadline           = 100;
+    walk_bound         = 0;
     p_known            = EPOCH;
     last_planned_toggle = -100;
     last_sync_cycle    = 0;
@@ -1244,8 +1253,9 @@ module tw_tb;
     watch_event_cycle  = 0;
     for (int i = 0; i < TIMERS; i++) reserved[i] = 0;
     for (int q = 0; q < QUEUES; q++) begin
-      sched_cap[q]  = 32;
-      sched_hold[q] = 0;
+      sched_cap[q]    = 32;
+      sched_hold[q]   = 0;
+      credit_since[q] = 0;
     end
     scheduler_clear();
 
@@ -1291,6 +1301,8 @@ module tw_tb;
   task automatic finish_run();
     int total;
     probe_summary();
+    $display("late: %0d events checked, %0d of timers that surely waited, %0d at a list surely of age 2, %0d where the age was unsure",
+             sb.late_checked, sb.late_waited, sb.late_forced, sb.late_unsure);
     $display("FIGURE cycles %0d", cycle);
     total = tb_errors + sb.errors;
     // Mismatches are printed as they come; the simulator's exit status
@@ -1370,6 +1382,19 @@ module tw_tb;
     check_credits();
   endtask
 
+  // Waits until every arming of a queue that is due by now has left
+  task automatic wait_queue(int q, int max_cycles, string what);
+    longint start = cycle;
+    int     owed;
+    forever begin
+      owed = 0;
+      foreach (sb.due_set[q][c]) if (sb.due_set[q][c].state == ARM_PENDING) owed++;
+      if (owed == 0 || cycle - start > max_cycles) break;
+      wait_cycles(16);
+    end
+    if (owed > 0) fail($sformatf("%s: %0d events of queue %0d still owed after %0d cycles", what, owed, q, max_cycles));
+  endtask
+
   // =========================================================================
   // Run workload: sustained mix and latency figures
   // =========================================================================
@@ -2929,6 +2954,9 @@ module tw_tb;
       check_counters(1);
     end
 
+    // waiting-list age on either side of its steps
+    age_steps();
+
     // delays at and above 0xFFFE0000
     begin
       bit [31:0] big[$] = '{32'hFFFE_0000, 32'hFFFE_0001, 32'hFFFF_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
@@ -3072,6 +3100,133 @@ module tw_tb;
     sb.counter_written(CNT_PARITY, later);
   endtask
 
+  // =========================================================================
+  // Waiting-list age at its steps (edges)
+  // =========================================================================
+
+  // Queues 7, 8 and 9 get no credits. Each has two timers in its FIFO and
+  // three deferred 12 ticks before the step at now = m, and a probe timer
+  // that waits for the last 100 ticks before its queue gets credits back,
+  // with now held still. Queue 7 is freed at m + 1010, so its list has held
+  // timers for just under 1,024 ticks across one step, and the probe reads
+  // 100. Queue 8 is freed 40 cycles after the step at m + 1024, past both
+  // steps, and the probe reads 255. Queue 9 empties its list at m + 6, fills
+  // it again at m + 24 and is freed at m + 2040, so it holds timers for over
+  // 2,000 ticks but across one step since it was last empty, and the probe
+  // reads 100.
+  //
+  // Queue 10 tests the due bits at a 512-tick block. Its probe is due at
+  // m + 503, behind two lists of 100 timers of other queues, and is deferred
+  // late at m + 513 or after, in the next block, so it keeps the low bits of
+  // E'. Freed at m + 600, with no step in between, it reads 97.
+  task automatic age_steps();
+    int        queues[4] = '{7, 8, 9, 10};
+    longint    m, position, freed[4];
+    bit [31:0] probes[4];
+    tw_arming  a;
+
+    for (int q = 0; q < QUEUES; q++) begin
+      sched_cap[q]  = (q >= 7 && q <= 10) ? 2 : 32;
+      sched_hold[q] = (q >= 7 && q <= 10);
+    end
+    scheduler_reset(12);
+    wait_cycles(60);
+    set_now(32'h0010_0400 - 32'd40);
+    m = sb.now_ext + 40;
+    keepup     = 1;
+    strict     = 0;
+    walk_bound = 48;
+    for (int k = 0; k < 3; k++) begin
+      for (int i = 0; i < 2; i++) void'(push_arm(3200 + 8 * k + i, 32'd10, queues[k]));
+      for (int i = 2; i < 5; i++) void'(push_arm(3200 + 8 * k + i, 32'd28, queues[k]));
+    end
+    probes[0] = push_arm(3205, 32'(m + 910 - sb.now_ext), 7);
+    probes[1] = push_arm(3213, 32'(m + 924 - sb.now_ext), 8);
+    for (int i = 0; i < 2; i++) void'(push_arm(bank_timer(1, 1920 + i), 32'(m + 480 - sb.now_ext), 10));
+    walk_bound = 0;
+    for (int i = 0; i < 200; i++) void'(push_arm(bank_timer(1, 1700 + i), 32'(m + 500 + i / 100 - sb.now_ext), 11 + i % 5));
+    void'(push_arm(bank_timer(1, 1910), 32'(m + 502 - sb.now_ext), 12));
+    probes[3] = push_arm(bank_timer(1, 1922), 32'(m + 503 - sb.now_ext), 10);
+    walk_bound = 48;
+    wait_commands();
+
+    // Ticks every 8 cycles instead of 800, here and below, to keep the run short
+    tick_to(m + 6, 8);
+    wait_until(last_planned_toggle + 40);
+    sched_hold[9] = 0;
+    wait_queue(9, 2000, "edges: list of queue 9 emptied");
+    wait_cycles(40);
+    sched_hold[9] = 1;
+
+    // up to two credits of queue 9 are left, so four timers fill its FIFO
+    for (int i = 0; i < 4; i++) void'(push_arm(3230 + i, 32'(m + 20 - sb.now_ext), 9));
+    for (int i = 4; i < 6; i++) void'(push_arm(3230 + i, 32'(m + 24 - sb.now_ext), 9));
+    probes[2] = push_arm(3236, 32'(m + 1940 - sb.now_ext), 9);
+    wait_commands();
+
+    // The mover is still on the lists at m + 500 and m + 501, so POSITION must
+    // not have reached the probe's slot, which is then detached in the next
+    // block.
+    tick_to(m + 513, 8);
+    read_position(position);
+    if (position > m + 502)
+      fail($sformatf("edges: POSITION %08x at now %08x, so the probe of queue 10 may have been deferred in its own block",
+                     position[31:0], sb.now_ext[31:0]));
+    tick_to(m + 600, 8);
+    wait_until(last_planned_toggle + 40);
+    freed[3] = sb.now_ext;
+    sched_hold[10] = 0;
+    wait_queue(10, 2000, "edges: queue 10 freed");
+
+    tick_to(m + 1010, 8);
+    wait_until(last_planned_toggle + 40);
+    freed[0] = sb.now_ext;
+    sched_hold[7] = 0;
+    wait_queue(7, 2000, "edges: queue 7 freed");
+
+    tick_to(m + 1024, 8);
+    wait_until(last_planned_toggle + 40);
+    freed[1] = sb.now_ext;
+    sched_hold[8] = 0;
+    wait_queue(8, 2000, "edges: queue 8 freed");
+
+    tick_to(m + 2040, 8);
+    wait_until(last_planned_toggle + 40);
+    freed[2] = sb.now_ext;
+    sched_hold[9] = 0;
+    wait_queue(9, 2000, "edges: queue 9 freed");
+    walk_bound = 0;
+
+    for (int k = 0; k < 4; k++) begin
+      int want;
+      a = arming(probes[k]);
+      if (a == null || a.state != ARM_SEEN) begin
+        fail($sformatf("edges: no event of the probe timer of queue %0d", queues[k]));
+        continue;
+      end
+      want = (k == 1) ? 255 : int'(freed[k] - a.due_min);
+      $display("edges: queue %0d probe timer %0d due %08x, credits back at now %08x: late reads %0d, expected %0d",
+               queues[k], a.id, a.due_min[31:0], freed[k][31:0], a.seen_late, want);
+      if (a.seen_late != want)
+        fail($sformatf("edges: queue %0d probe timer %0d, staged at now %08x with its list of age %0d: late reads %0d, expected %0d",
+                       queues[k], a.id, freed[k][31:0], (k == 1) ? 2 : (k == 3) ? 0 : 1, a.seen_late, want));
+      if (k == 1 && !a.top_only)
+        fail($sformatf("edges: the model did not find the list of queue 8 of age 2 for timer %0d", a.id));
+      if (k != 1 && a.want_top)
+        fail($sformatf("edges: the model allowed a list of age 2 for timer %0d of queue %0d", a.id, queues[k]));
+    end
+
+    for (int q = 0; q < QUEUES; q++) begin
+      sched_cap[q]  = 32;
+      sched_hold[q] = 0;
+    end
+    scheduler_reset(12);
+    wait_cycles(60);
+    drain(2000);
+    check_counters(1);
+    check_credits();
+  endtask
+
   // =========================================================================
   // Run review2
   // =========================================================================
@@ -3167,6 +3322,12 @@ module tw_tb;
     check_counters(1);
     check_credits();
 
+    // 2b: one queue without credits for more than 4,096 ticks
+    long_wait();
+
+    // 2c: a list filled while the mover lags by over 2,048 ticks
+    lagging_deferral();
+
     // 4: delay 0 and 1 taken in every cycle around a synchronized tick
     keepup = 1;
     strict = 1;
@@ -3418,6 +3579,243 @@ module tw_tb;
     check_credits();
   endtask
 
+  // =========================================================================
+  // A waiting list held past 4,096 ticks (review2)
+  // =========================================================================
+
+  // Queue 5 gets no credits for 4,206 ticks. Two timers fill its FIFO and
+  // the others wait: 24 deferred as they fall due, a burst of 2,000 on link
+  // bank 0 in due lists of 1,900 and 100, six due just behind the burst at
+  // the end of a 512-tick block, and ten armed while the list waits. At
+  // about 2.8 cycles a timer through the burst, the mover defers the later
+  // timers of its first list and the six behind it more than 512 ticks late,
+  // two blocks on, so they keep the low bits of now - 1024. One waiting
+  // timer is cancelled and one is re-armed. The credits come back with now
+  // held still, when 17 of the timers have waited 4,096 to 4,196 ticks.
+  // Every event staged 256 or more ticks late must read 255.
+  localparam int LONG_QUEUE = 5;
+
+  task automatic long_wait();
+    longint    first, burst, back, position, deferred_base, deferred;
+    bit [31:0] status;
+    bit [31:0] watched[$];
+    bit [31:0] after[$];
+    int        checked, wrapped, wrong, polls;
+
+    for (int q = 0; q < QUEUES; q++) begin
+      sched_cap[q]  = (q == LONG_QUEUE) ? 2 : 32;
+      sched_hold[q] = (q == LONG_QUEUE);
+    end
+    scheduler_reset(12);
+    wait_cycles(60);
+    set_now(32'h0004_012E);
+    first = sb.now_ext;
+    burst = first + 200;
+    back  = first + 4206;
+    read_counter(CNT_DEFERRED, deferred_base);
+    keepup = 1;
+    strict = 0;
+
+    walk_bound = 48;
+    for (int i = 0; i < 2; i++) watched.push_back(push_arm(bank_timer(1, 1600 + i), 32'd4, LONG_QUEUE));
+    for (int i = 2; i < 26; i++) watched.push_back(push_arm(bank_timer(1, 1600 + i), 32'(6 * i - 2), LONG_QUEUE));
+    walk_bound = 0;
+    for (int i = 0; i < 2000; i++)
+      watched.push_back(push_arm(bank_timer(0, i), 32'(burst + i / 1900 - first), LONG_QUEUE));
+    for (int i = 0; i < 6; i++) watched.push_back(push_arm(bank_timer(1, 1630 + i), 32'(burst + 4 + i - first), LONG_QUEUE));
+    wait_commands();
+
+    // Ticks every 8 cycles instead of 800, here and below, so that the burst
+    // keeps the mover behind for hundreds of ticks and the run stays short.
+    // POSITION must still be short of the second of the six once now has
+    // passed the next block but one, so from that timer on they are deferred
+    // more than 512 ticks late.
+    keepup = 0;
+    tick_to(burst + 5 + 520, 8);
+    read_position(position);
+    if (position >= burst + 5)
+      fail($sformatf("review2: POSITION %08x at now %08x, so the timers due from %08x on were not deferred late",
+                     position[31:0], sb.now_ext[31:0], burst[31:0] + 32'd5));
+    tick_to(burst + 900, 8);
+    polls = 0;
+    rd(REG_STATUS, status);
+    while (status[1] && polls < 100) begin
+      wait_cycles(32);
+      rd(REG_STATUS, status);
+      polls++;
+    end
+    if (status[1]) fail("review2: the mover did not catch up after the burst");
+    keepup = 1;
+
+    // arms, a cancel and a re-arm while the list waits
+    walk_bound = 48;
+    for (int i = 0; i < 10; i++) watched.push_back(push_arm(bank_timer(1, 1640 + i), 32'(100 + 300 * i), LONG_QUEUE));
+    void'(push_arm(bank_timer(1, 1650), 32'd1000, LONG_QUEUE));
+    push_cancel(bank_timer(1, 1650));
+    push_cancel(bank_timer(1, 1607));
+    watched.push_back(push_arm(bank_timer(1, 1609), 32'd500, LONG_QUEUE));
+    walk_bound = 0;
+    for (int i = 0; i < 2; i++) after.push_back(push_arm(bank_timer(1, 1660 + i), 32'(back + 20 + i - sb.now_ext), LONG_QUEUE));
+    wait_commands();
+
+    tick_to(back, 8);
+    wait_until(last_planned_toggle + 40);
+    sched_hold[LONG_QUEUE] = 0;
+    wait_queue(LONG_QUEUE, 20000, "review2: queue 5 freed after 4,206 ticks");
+
+    checked = 0;
+    wrapped = 0;
+    wrong   = 0;
+    foreach (watched[i]) begin
+      tw_arming a = arming(watched[i]);
+      if (a == null || a.state != ARM_SEEN || a.stage_lateness < 256) continue;
+      checked++;
+      if (a.stage_lateness >= 4096 && a.stage_lateness % 4096 < 255) wrapped++;
+      if (a.seen_late != 255) begin
+        wrong++;
+        fail($sformatf("review2: timer %0d of queue %0d, due %08x and %0d or more ticks late at staging: late reads %0d, expected 255",
+                       a.id, a.queue, a.due_min[31:0], a.stage_lateness, a.seen_late));
+      end
+    end
+    $display("review2: %0d events of queue %0d staged 256 or more ticks late, %0d of them 4,096 to 4,350 ticks late, %0d not reading 255",
+             checked, LONG_QUEUE, wrapped, wrong);
+    // all but the two in the FIFO and the cancelled and re-armed timers
+    if (checked < watched.size() - STAGE_DEPTH - 2)
+      fail($sformatf("review2: only %0d events of queue %0d were staged 256 or more ticks late", checked, LONG_QUEUE));
+    if (wrapped < 12) fail($sformatf("review2: only %0d events of queue %0d were staged 4,096 to 4,350 ticks late", wrapped, LONG_QUEUE));
+    read_counter(CNT_DEFERRED, deferred);
+    $display("review2: %0d timers of queue %0d deferred", deferred - deferred_base, LONG_QUEUE);
+    if (deferred - deferred_base < watched.size() - STAGE_DEPTH)
+      fail($sformatf("review2: CNT_DEFERRED rose by %0d, expected at least %0d", deferred - deferred_base,
+                     watched.size() - STAGE_DEPTH));
+    sb.counter_written(CNT_DEFERRED, deferred);
+
+    tick_to(back + 30, 8);
+    drain(4000);
+    foreach (after[i]) expect_event(after[i], "review2: timer of queue 5 due after its credits came back");
+    sched_cap[LONG_QUEUE] = 32;
+    scheduler_reset(12);
+    wait_cycles(60);
+    check_counters(1);
+    check_credits();
+  endtask
+
+  // =========================================================================
+  // A waiting list filled while the mover lags (review2)
+  // =========================================================================
+
+  // Queue 6 gets no credits. Its eight timers are due at E' = m - 2100, with
+  // m a multiple of 1,024, and are armed ahead of 4,000 timers of queues with
+  // credits due at the same tick, so they sit at the tail of that due list.
+  // Re-arms of 32 far timers on both link banks run all through the walk,
+  // which holds the mover to about 5 cycles a timer. Two timers of queue 6
+  // fill its FIFO and six are deferred into an empty list between m and
+  // m + 1000, over 2,048 ticks late. The credits come back with now held at
+  // m + 2040, so the list has passed one multiple of 1,024 and is not old.
+  // The six are then 4,140 ticks late and must read 255, where the low bits
+  // of E' alone would give 44.
+  //
+  // POSITION runs ahead of the walk, since the mover detaches the empty
+  // slots behind the due list while it walks that list. The lag is read from
+  // CNT_DEFERRED instead, which only queue 6 raises.
+  localparam int LAG_QUEUE  = 6;
+  localparam int LAG_TIMERS = 8;
+  localparam int LAG_BURST  = 4000;
+  localparam int LAG_AHEAD  = 2100;
+  localparam int LAG_HOLD   = 2040;
+  localparam int LAG_LAST   = 1000;
+
+  task automatic lagging_deferral();
+    longint    m, due, far_due, freed, deferred_base, deferred, clear_at, first_at;
+    bit [31:0] timers[$];
+    int        rearms, checked;
+
+    for (int q = 0; q < QUEUES; q++) begin
+      sched_cap[q]  = (q == LAG_QUEUE) ? 2 : 32;
+      sched_hold[q] = (q == LAG_QUEUE);
+    end
+    scheduler_reset(12);
+    wait_cycles(60);
+    m       = EPOCH + 64'h0030_0000;
+    due     = m - LAG_AHEAD;
+    far_due = m + LAG_AHEAD;
+    set_now(32'(due - 200));
+    read_counter(CNT_DEFERRED, deferred_base);
+    keepup = 1;
+    strict = 0;
+
+    // queue 6 first, so that the walk reaches it last
+    for (int i = 0; i < LAG_TIMERS; i++) timers.push_back(push_arm(bank_timer(1, 2040 + i), 32'd200, LAG_QUEUE));
+    for (int i = 0; i < LAG_BURST; i++) void'(push_arm(bank_timer(i / 2000, i % 2000), 32'd200, i % 5));
+    for (int i = 0; i < 32; i++) void'(push_arm(bank_timer(i % 2, 2008 + i / 2), 32'(far_due - sb.now_ext), 8));
+    wait_commands();
+
+    // Ticks every 8 cycles instead of 800, so that the mover falls behind.
+    // A reading of CNT_DEFERRED taken from now = m on that finds no deferral
+    // shows that the list was empty at the step of m.
+    keepup         = 0;
+    rearms         = 0;
+    clear_at       = 0;
+    first_at       = 0;
+    auto_tick_stop = m + LAG_LAST;
+    auto_tick      = 1;
+    while (sb.now_ext < m + LAG_LAST) begin
+      longint issued = sb.now_ext;
+      while (cmd_q.size() < 16) begin
+        void'(push_arm(bank_timer(rearms % 2, 2008 + (rearms / 2) % 16), 32'(far_due - sb.now_ext), 8));
+        rearms++;
+      end
+      read_counter(CNT_DEFERRED, deferred);
+      if (deferred == deferred_base) clear_at = issued;
+      else if (first_at == 0) first_at = sb.now_ext;
+    end
+    auto_tick      = 0;
+    auto_tick_stop = 0;
+    wait_until(last_planned_toggle + 4);
+    read_counter(CNT_DEFERRED, deferred);
+    wait_commands();
+    $display("review2: queue %0d deferred %0d timers, the first seen at now %08x, %0d ticks after E' %08x, with %0d re-arms of far timers",
+             LAG_QUEUE, deferred - deferred_base, first_at[31:0], first_at - due, due[31:0], rearms);
+    if (clear_at < m || deferred - deferred_base != LAG_TIMERS - STAGE_DEPTH)
+      fail($sformatf("review2: queue %0d deferred %0d timers by now %08x, none by %08x, expected %0d between %08x and %08x, so the mover did not lag by %0d to %0d ticks",
+                     LAG_QUEUE, deferred - deferred_base, sb.now_ext[31:0], clear_at[31:0], LAG_TIMERS - STAGE_DEPTH,
+                     m[31:0], m[31:0] + LAG_LAST, LAG_AHEAD, LAG_AHEAD + LAG_LAST));
+    sb.counter_written(CNT_DEFERRED, deferred);
+
+    tick_to(m + LAG_HOLD, 8);
+    wait_until(last_planned_toggle + 40);
+    freed = sb.now_ext;
+    sched_hold[LAG_QUEUE] = 0;
+    wait_queue(LAG_QUEUE, 4000, "review2: queue 6 freed");
+
+    // the two timers of the FIFO have no staging bound and are only listed
+    checked = 0;
+    foreach (timers[i]) begin
+      tw_arming a = arming(timers[i]);
+      if (a == null || a.state != ARM_SEEN) begin
+        fail($sformatf("review2: no event of timer %0d of queue %0d", bank_timer(1, 2040 + i), LAG_QUEUE));
+        continue;
+      end
+      $display("review2: queue %0d timer %0d due %08x, credits back at now %08x, %0d or more ticks late at staging: late reads %0d",
+               LAG_QUEUE, a.id, a.due_min[31:0], freed[31:0], a.stage_lateness, a.seen_late);
+      if (a.stage_lateness < 256) continue;
+      checked++;
+      if (a.seen_late != 255)
+        fail($sformatf("review2: timer %0d of queue %0d, due %08x and deferred over 2,048 ticks late, %0d or more ticks late at staging: late reads %0d, expected 255",
+                       a.id, LAG_QUEUE, a.due_min[31:0], a.stage_lateness, a.seen_late));
+    end
+    if (checked < LAG_TIMERS - STAGE_DEPTH)
+      fail($sformatf("review2: only %0d events of queue %0d were staged 256 or more ticks late", checked, LAG_QUEUE));
+
+    tick_to(far_due + 30, 8);
+    drain(20000);
+    sched_cap[LAG_QUEUE] = 32;
+    scheduler_reset(12);
+    wait_cycles(60);
+    check_counters(1);
+    check_credits();
+  endtask
+
   // =========================================================================
   // Run random
   // =========================================================================
