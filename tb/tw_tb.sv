// ===========================================================================
// tw_tb.sv  Self-checking testbench of the timer wheel
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Probe results
// ===========================================================================

// The probes of tw_probes.sv are bound into RTL modules, and only the own
// probe build compiles them in (make probe-bench, which passes +probes).
// Without them every count stays at zero with its bound flag low.
package tw_probe_pkg;

  int     errors;
  bit     cascade_bound;
  bit     arbiter_bound;
  bit     race_bound;

  // level-3 rounding in the cascade
  longint level3_lists;
  longint level3_checked;

  // write paths of the bank arbiter
  longint pairs_checked;
  longint en0_changes_behind;
  longint order_checked;
  longint ctx_checked;
  longint ctx_contested;

  // walker drain against a waiting entry of its queue, and against a deferral
  longint race_cycles;
  longint defer_race_cycles;

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR at %0t: probe, %s", $time, text);
  endfunction

endpackage

module tw_tb;
  import tw_model_pkg::*;

  // =========================================================================
  // Bench settings
  // =========================================================================

  localparam int FOLLOW_CYCLES   = 16;     // P meets now this long after a tick on a wheel that keeps up
  localparam int PLACE_CYCLES    = 24;     // an arm is placed this long after it is taken, at most
  localparam int CMD_WAIT_LIMIT  = 200;    // any command is taken within this many cycles
  localparam int AXI_TAKE_LIMIT  = 8;      // axi_clk cycles from offer to address taken
  localparam int AXI_RESP_LIMIT  = 8;      // axi_clk cycles from address taken to response
  localparam int RESET_WINDOW    = 6;      // cycles after rst_n falls in which old events may still leave
  localparam int RACE_ROUNDS_MIN = 6;      // rounds of 96 in which each of review2 cases 7 to 9 meets its race

  localparam bit [11:0] REG_ID       = 12'h000;
  localparam bit [11:0] REG_CONFIG   = 12'h004;
  localparam bit [11:0] REG_STATUS   = 12'h008;
  localparam bit [11:0] REG_ERROR    = 12'h00C;
  localparam bit [11:0] REG_NOW      = 12'h010;
  localparam bit [11:0] REG_POSITION = 12'h014;
  localparam bit [11:0] REG_NEXT_DUE = 12'h018;
  localparam bit [11:0] REG_COUNTER  = 12'h040;
  localparam bit [11:0] REG_CREDIT   = 12'h080;

  localparam bit [1:0] OP_ILLEGAL0 = 2'b00;
  localparam bit [1:0] OP_ARM      = 2'b01;
  localparam bit [1:0] OP_CANCEL   = 2'b10;
  localparam bit [1:0] OP_ILLEGAL3 = 2'b11;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        tick_toggle;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_opcode;
  logic [11:0] cmd_timer_id;
  logic [31:0] cmd_delay;
  logic [3:0]  cmd_queue;
  logic [31:0] cmd_cookie;
  logic        evt_valid;
  logic [3:0]  evt_queue;
  logic [51:0] evt_data;
  logic        evt_link_up;
  logic [15:0] crd_return;
  logic        crd_link_up;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  timer_wheel dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .tick_toggle  (tick_toggle),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_opcode   (cmd_opcode),
    .cmd_timer_id (cmd_timer_id),
    .cmd_delay    (cmd_delay),
    .cmd_queue    (cmd_queue),
    .cmd_cookie   (cmd_cookie),
    .evt_valid    (evt_valid),
    .evt_queue    (evt_queue),
    .evt_data     (evt_data),
    .evt_link_up  (evt_link_up),
    .crd_return   (crd_return),
    .crd_link_up  (crd_link_up),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Run selection, clocks and the cycle count
  // =========================================================================

  string        test_name;
  int unsigned  seed;
  real          period_ns;
  longint       cycle;
  longint       watchdog_cycles;
  int           tb_errors;
  tw_scoreboard sb;

  initial begin
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  // axi_clk is clk divided by two with rising edges together
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  function automatic void fail(string text);
    tb_errors++;
    if (tb_errors <= 40) $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  // Own generator, so that every simulator draws the same sequence
  bit [63:0] rng_state;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned urange(int unsigned lo, int unsigned hi);
    if (hi <= lo) return lo;
    return lo + (rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  int unsigned cookie_seq;

  function automatic bit [31:0] next_cookie();
    cookie_seq++;
    return cookie_seq * 32'h9E37_79B1 + seed * 32'h0101_0101;
  endfunction

  // Link bank of a timer: the XOR of its twelve bits
  function automatic bit link_bank(int id);
    return ^(12'(id));
  endfunction

  // =========================================================================
  // Bench state
  // =========================================================================

  typedef struct {
    bit [1:0]  opcode;
    int        id;
    bit [31:0] delay;
    int        queue;
    bit [31:0] cookie;
    longint    earliest;
    bit        strict;
    int        deadline;
  } command_t;

  command_t  cmd_q[$];
  bit        cmd_offered;
  longint    cmd_offer_cycle;
  longint    cmds_taken;
  longint    cmd_valid_cycles;
  longint    cmd_wait_max;
  longint    last_accept_cycle;
  int        cmd_gap_percent;
  bit        reserved[TIMERS];

  bit        keepup;
  longint    p_force_hi;
  bit        strict;
  int        deadline;
  longint    p_known;

  // ticks
  longint    tick_plan[$];
  longint    toggle_hist[$];
  longint    last_planned_toggle;
  longint    last_sync_cycle;
  longint    now_inc_hist[$];
  int        tick_spacing;

  // recent arms whose position range may still widen
  tw_arming  recent_arms[$];

  // scheduler
  int        sched_cap[QUEUES];
  int        sched_occ[QUEUES];
  int        sched_out[QUEUES];
  int        sched_ret[QUEUES];
  longint    sched_drain[QUEUES][$];
  bit        sched_hold[QUEUES];
  int        drain_min;
  int        drain_max;
  bit        crd_link_drv;
  int        crd_extra[QUEUES];
  bit        crd_overflow_seen;
  bit        link_low_prev;

  // resets
  bit        core_reset_on;
  longint    core_reset_cycle;
  longint    core_release_cycle;
  bit        axi_reset_on;
  int        axi_reset_cycles;

  // event log
  longint    last_event_cycle;
  longint    events_total;
  bit        evt_trace;
  bit        cmd_trace;

  // workload generator
  bit        gen_on;
  int        gen_arm_percent;
  int        gen_id_lo;
  int        gen_id_hi;
  int        gen_l0_percent;
  int        gen_l1_percent;
  int        gen_l1_max;
  int        gen_l0_max;
  bit        gen_bank_only;
  bit        gen_bank;
  longint    gen_commands;

  // sustained mix
  bit        mix_on;
  int        mix_pool[$];
  bit        mix_in_pool[TIMERS];
  tw_arming  mix_targets[$];
  tw_arming  mix_cancelled[$];
  longint    mix_proven;
  longint    mix_arms;
  longint    mix_cancels;
  longint    mix_starved;
  longint    mix_early_drops;
  bit        mix_counting;
  longint    mix_levels[6];
  int        mix_l0_percent;
  int        mix_l1_percent;

  // Arms taken while the re-arm count is tracked: the arming each one met,
  // and whether that arming was linked when the arm was taken
  bit        rt_on;
  tw_arming  rt_prev[$];
  tw_arming  rt_new[$];
  int        rt_link[$];

  // optional hook that watches events (r4, review2)
  int        watch_id;
  longint    watch_event_cycle;
  int        evt_order[$];

  // =========================================================================
  // Helpers on time
  // =========================================================================

  function automatic longint now_at(longint at_cycle);
    longint value = sb.now_ext;
    foreach (now_inc_hist[i])
      if (now_inc_hist[i] > at_cycle) value--;
    return value;
  endfunction

  function automatic longint position_low(longint at_cycle);
    longint low = p_known;
    if (keepup && now_at(at_cycle - FOLLOW_CYCLES) > low) low = now_at(at_cycle - FOLLOW_CYCLES);
    if (low > sb.now_ext) low = sb.now_ext;
    return low;
  endfunction

  // =========================================================================
  // Cycle engine: drives at the falling edge, samples a quarter later
  // =========================================================================

  task automatic drive_cycle();
    longint c = cycle;

    // ticks: synchronized two edges after the toggle, counted one edge later
    foreach (toggle_hist[i]) begin
      if (toggle_hist[i] + 2 == c) begin
        sb.tick(c, sb.now_ext + 1);
        last_sync_cycle = c;
      end
      if (toggle_hist[i] + 3 == c) begin
        sb.now_ext++;
        now_inc_hist.push_back(c);
        if (now_inc_hist.size() > 8) void'(now_inc_hist.pop_front());
        foreach (recent_arms[j])
          if (recent_arms[j].accept_cycle + PLACE_CYCLES >= c) sb.widen(recent_arms[j], sb.now_ext);
      end
    end
    while (toggle_hist.size() > 0 && toggle_hist[0] + 3 < c) void'(toggle_hist.pop_front());
    while (recent_arms.size() > 0 && recent_arms[0].accept_cycle + PLACE_CYCLES < c) void'(recent_arms.pop_front());

    if (tick_plan.size() > 0 && tick_plan[0] <= c) begin
      if (toggle_hist.size() > 0 && toggle_hist[toggle_hist.size() - 1] + 8 > c)
        fail("bench scheduled ticks closer than 8 cycles");
      void'(tick_plan.pop_front());
      tick_toggle = ~tick_toggle;
      toggle_hist.push_back(c);
    end

    // commands
    if (cmd_q.size() == 0 && gen_on) gen_command();
    if (cmd_q.size() == 0 && mix_on) gen_mix();
    if (cmd_q.size() > 0 && cmd_q[0].earliest <= c + 1 && (cmd_offered || !chance(cmd_gap_percent))) begin
      if (!cmd_offered) cmd_offer_cycle = c;
      cmd_offered  = 1;
      cmd_valid    = 1'b1;
      cmd_opcode   = cmd_q[0].opcode;
      cmd_timer_id = 12'(cmd_q[0].id);
      cmd_delay    = cmd_q[0].delay;
      cmd_queue    = 4'(cmd_q[0].queue);
      cmd_cookie   = cmd_q[0].cookie;
    end else begin
      cmd_valid    = 1'b0;
      cmd_opcode   = 2'(rand32());
      cmd_timer_id = 12'(rand32());
      cmd_delay    = rand32();
      cmd_queue    = 4'(rand32());
      cmd_cookie   = rand32();
    end

    // scheduler: free entries, then credits while both links are up
    for (int q = 0; q < QUEUES; q++) begin
      while (!sched_hold[q] && sched_drain[q].size() > 0 && sched_drain[q][0] <= c) begin
        void'(sched_drain[q].pop_front());
        sched_occ[q]--;
        sched_ret[q]++;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      crd_return[q] = 1'b0;
      if (crd_extra[q] > 0) begin
        crd_return[q] = 1'b1;
      end else if (crd_link_drv && evt_link_up === 1'b1 && !sched_hold[q] && sched_ret[q] > 0) begin
        crd_return[q] = 1'b1;
      end
    end
    crd_link_up = crd_link_drv;
  endtask

  task automatic sample_cycle();
    longint     c = cycle;
    longint     edge_at = c + 1;
    tw_arming   a;
    int         q;
    longint     p_lo;
    command_t   cmd;

    // outputs that hold in every cycle
    if (scan_out !== 8'h00 && !core_reset_on && c > core_release_cycle + 4)
      fail($sformatf("scan_out is %02x in functional mode", scan_out));
    if (evt_valid === 1'bx || cmd_ready === 1'bx || evt_link_up === 1'bx) begin
      if (!core_reset_on || c > core_reset_cycle + 3) fail("unknown value on evt_valid, cmd_ready or evt_link_up");
    end
    if (core_reset_on && c >= core_reset_cycle + 3) begin
      if (cmd_ready !== 1'b0)   fail("cmd_ready high during core reset");
      if (evt_valid !== 1'b0)   fail("evt_valid high during core reset");
      if (evt_link_up !== 1'b0) fail("evt_link_up high during core reset");
    end
    if (evt_valid === 1'b1 && evt_link_up !== 1'b1) fail("evt_valid high while evt_link_up is low");

    // release meets setup at edge r = core_release_cycle + 1, and both rise at r + 2
    if (!core_reset_on && (c == core_release_cycle + 1 || c == core_release_cycle + 2)) begin
      if (cmd_ready !== 1'b0 || evt_link_up !== 1'b0)
        fail($sformatf("cmd_ready %b evt_link_up %b at edge r+%0d after the core reset release, expected low until r+2",
                       cmd_ready, evt_link_up, c - core_release_cycle - 1));
    end
    if (!core_reset_on && c == core_release_cycle + 3) begin
      if (cmd_ready !== 1'b1 || evt_link_up !== 1'b1)
        fail($sformatf("cmd_ready %b evt_link_up %b at edge r+2 after the core reset release, expected both high",
                       cmd_ready, evt_link_up));
    end

    // command handshake
    if (cmd_valid === 1'b1) cmd_valid_cycles++;
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      cmd = cmd_q.pop_front();
      cmd_offered = 0;
      cmds_taken++;
      if (edge_at - cmd_offer_cycle - 1 > cmd_wait_max) cmd_wait_max = edge_at - cmd_offer_cycle - 1;
      last_accept_cycle = edge_at;
      reserved[cmd.id] = 0;
      if (cmd_trace)
        $display("command cycle %0d now %08x opcode %b timer %0d delay %08x queue %0d cookie %08x", edge_at,
                 sb.now_ext[31:0], cmd.opcode, cmd.id, cmd.delay, cmd.queue, cmd.cookie);
      sb.cycle = edge_at;
      case (cmd.opcode)
        OP_ARM: begin
          tw_arming prev_arming = sb.current[cmd.id];
          link_e    prev_link   = sb.link_state(cmd.id, edge_at);
          p_lo = position_low(edge_at);
          if (p_force_hi > 0) begin
            a = sb.arm(edge_at, cmd.id, cmd.delay, cmd.queue, cmd.cookie, sb.now_ext, p_lo, p_force_hi,
                       cmd.strict, cmd.deadline);
          end else begin
            a = sb.arm(edge_at, cmd.id, cmd.delay, cmd.queue, cmd.cookie, sb.now_ext, p_lo, sb.now_ext,
                       cmd.strict, cmd.deadline);
            recent_arms.push_back(a);
          end
          if (mix_on) mix_arm_taken(a);
          if (rt_on) begin
            rt_prev.push_back(prev_arming);
            rt_new.push_back(a);
            rt_link.push_back(int'(prev_link));
          end
        end
        OP_CANCEL: begin
          sb.cancel(edge_at, cmd.id);
          if (mix_on) mix_cancel_taken(sb.current[cmd.id]);
        end
        default:   sb.illegal();
      endcase
    end else if (cmd_offered && !core_reset_on && c - cmd_offer_cycle > CMD_WAIT_LIMIT
                 && c - core_release_cycle > CMD_WAIT_LIMIT) begin
      fail($sformatf("command offered at cycle %0d not taken after %0d cycles", cmd_offer_cycle, c - cmd_offer_cycle));
      cmd_offer_cycle = c;
    end

    // events
    if (evt_valid === 1'b1) begin
      q = evt_queue;
      sb.cycle = edge_at;
      if (evt_trace)
        $display("event cycle %0d now %08x queue %0d timer %0d late %0d cookie %08x", edge_at,
                 sb.now_ext[31:0], q, evt_data[43:32], evt_data[51:44], evt_data[31:0]);
      if (crd_link_drv == 1'b0 && link_low_prev)
        fail($sformatf("event of queue %0d sent while crd_link_up has been low", q));
      if (sched_out[q] <= 0)
        fail($sformatf("event of queue %0d sent without a credit (timer %0d)", q, evt_data[43:32]));
      else
        sched_out[q]--;
      sched_occ[q]++;
      if (sched_occ[q] > sched_cap[q] && crd_extra[q] == 0 && !crd_overflow_seen)
        fail($sformatf("queue %0d of the scheduler overfilled", q));
      sched_drain[q].push_back(c + urange(drain_min, drain_max));
      if (by_cookie_known(evt_data[31:0])) begin
        a = sb.by_cookie[evt_data[31:0]];
        if (a.state == ARM_PENDING && a.options.size() > 0) begin
          bit all_placed = 1;
          foreach (a.options[i]) if (a.options[i].kind == PLACE_NOW) all_placed = 0;
          if (all_placed && a.due_min > p_known && a.due_min <= sb.now_ext) p_known = a.due_min;
        end
      end
      sb.event_seen(edge_at, sb.now_ext, q, evt_data, late_floor(evt_data[31:0]));
      last_event_cycle = edge_at;
      events_total++;
      if (int'(evt_data[43:32]) == watch_id) watch_event_cycle = edge_at;
      evt_order.push_back(int'(evt_data[43:32]));
      if (mix_on) mix_release(int'(evt_data[43:32]));
    end

    // credits taken by the block at this edge
    for (int i = 0; i < QUEUES; i++) begin
      if (crd_return[i] === 1'b1) begin
        if (crd_extra[i] > 0) begin
          crd_extra[i]--;
          if (sched_out[i] < 255) sched_out[i]++;
        end else begin
          sched_ret[i]--;
          sched_out[i]++;
        end
      end
    end

    // a link that is down holds the block's counters at zero
    if (crd_link_drv == 1'b0 || evt_link_up !== 1'b1) begin
      for (int i = 0; i < QUEUES; i++) begin
        sched_ret[i] += sched_out[i];
        sched_out[i] = 0;
      end
    end
    link_low_prev = (crd_link_drv == 1'b0);

    if (c % 32 == 0) begin
      sb.cycle = edge_at;
      sb.check_deadlines(edge_at);
    end
    if (watchdog_cycles > 0 && c > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going at cycle %0d", c));
      finish_run();
    end
  endtask

  // POSITION readings: now when the read was issued, and the value read
  longint pos_hist_now[$];
  longint pos_hist_p[$];

  function automatic int late_floor(bit [31:0] cookie);
    tw_arming a;
    longint   floor = 0;
    if (!sb.by_cookie.exists(cookie)) return 0;
    a = sb.by_cookie[cookie];
    if (a.options.size() != 1 || a.state != ARM_PENDING) return 0;
    foreach (pos_hist_p[i])
      if (pos_hist_p[i] < a.due_min && pos_hist_now[i] - a.due_min > floor) floor = pos_hist_now[i] - a.due_min;
    return (floor > 255) ? 255 : int'(floor);
  endfunction

  function automatic bit by_cookie_known(bit [31:0] cookie);
    return sb.by_cookie.exists(cookie);
  endfunction

  bit engine_on = 1'b0;

  initial begin : engine
    wait (engine_on);
    forever begin
      @(negedge clk);
      drive_cycle();
      #(period_ns / 4.0);
      sample_cycle();
    end
  end

  // =========================================================================
  // Commands
  // =========================================================================

  function automatic bit [31:0] push_arm(int id, bit [31:0] delay, int queue, longint earliest = 0);
    command_t cmd;
    cmd.opcode   = OP_ARM;
    cmd.id       = id;
    cmd.delay    = delay;
    cmd.queue    = queue;
    cmd.cookie   = next_cookie();
    cmd.earliest = earliest;
    cmd.strict   = strict;
    cmd.deadline = deadline;
    reserved[id] = 1;
    cmd_q.push_back(cmd);
    return cmd.cookie;
  endfunction

  function automatic void push_cancel(int id, longint earliest = 0);
    command_t cmd;
    cmd.opcode   = OP_CANCEL;
    cmd.id       = id;
    cmd.delay    = rand32();
    cmd.queue    = urange(0, 15);
    cmd.cookie   = rand32();
    cmd.earliest = earliest;
    cmd.strict   = strict;
    cmd.deadline = deadline;
    reserved[id] = 1;
    cmd_q.push_back(cmd);
  endfunction

  function automatic void push_illegal(int id, bit [1:0] opcode, longint earliest = 0);
    command_t cmd;
    cmd.opcode   = opcode;
    cmd.id       = id;
    cmd.delay    = rand32();
    cmd.queue    = urange(0, 15);
    cmd.cookie   = rand32();
    cmd.earliest = earliest;
    cmd.strict   = strict;
    cmd.deadline = deadline;
    cmd_q.push_back(cmd);
  endfunction

  task automatic wait_commands();
    while (cmd_q.size() > 0 || cmd_offered) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint at_cycle);
    while (cycle < at_cycle) @(negedge clk);
  endtask

  // Armed timer that the bench can cancel well ahead of its due tick
  function automatic bit cancel_target(int lo, int hi, longint min_ahead, output int id);
    tw_arming a;
    for (int tries = 0; tries < 24; tries++) begin
      id = urange(lo, hi);
      a = sb.current[id];
      if (reserved[id] || a == null || a.state != ARM_PENDING) continue;
      if (a.due_min < sb.now_ext + min_ahead) continue;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit idle_target(int lo, int hi, output int id);
    for (int tries = 0; tries < 24; tries++) begin
      id = urange(lo, hi);
      if (reserved[id] || !sb.is_idle(id)) continue;
      if (gen_bank_only && link_bank(id) != gen_bank) continue;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit [31:0] mix_delay();
    int pick = urange(0, 99);
    if (pick < gen_l0_percent) return urange(1, gen_l0_max);
    if (pick < gen_l0_percent + gen_l1_percent) return urange(256, gen_l1_max);
    return urange(65536, 65536 + 4095);
  endfunction

  // Sustained mix: three arms of idle timers to one cancel of an armed timer
  function automatic void gen_command();
    int id;
    int ahead = 300 / tick_spacing + 2;
    if (!chance(gen_arm_percent) && cancel_target(gen_id_lo, gen_id_hi, ahead, id)) begin
      push_cancel(id);
    end else if (idle_target(gen_id_lo, gen_id_hi, id)) begin
      void'(push_arm(id, mix_delay(), urange(0, 15)));
    end else if (cancel_target(gen_id_lo, gen_id_hi, ahead, id)) begin
      push_cancel(id);
    end else begin
      return;
    end
    gen_commands++;
  endfunction

  // =========================================================================
  // Ticks
  // =========================================================================

  bit     auto_tick;
  longint auto_tick_stop;

  function automatic longint plan_tick(longint at_cycle);
    longint t = at_cycle;
    if (t < cycle + 2) t = cycle + 2;
    if (t < last_planned_toggle + tick_spacing) t = last_planned_toggle + tick_spacing;
    tick_plan.push_back(t);
    last_planned_toggle = t;
    return t;
  endfunction

  // Returns the cycle of the last synchronized tick
  task automatic ticks(int count, int spacing = 0);
    longint t = 0;
    int     keep = tick_spacing;
    if (spacing > 0) tick_spacing = spacing;
    for (int i = 0; i < count; i++) t = plan_tick(cycle + 2);
    tick_spacing = keep;
    wait_until(t + 4);
  endtask

  // Ticks until now reaches a value
  task automatic tick_to(longint value, int spacing = 0);
    if (value > sb.now_ext) ticks(int'(value - sb.now_ext), spacing);
  endtask

  initial begin : auto_ticker
    wait (engine_on);
    forever begin
      @(negedge clk);
      if (auto_tick && tick_plan.size() == 0 && (auto_tick_stop == 0 || sb.now_ext < auto_tick_stop))
        void'(plan_tick(cycle + 2));
    end
  end

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  bit     axi_busy;
  longint axi_take_cycle;
  bit     axi_stall_ok;

  // Inputs change at the clk falling edge inside the high phase of axi_clk,
  // and outputs are read 1.25 clk periods later, before the next axi_clk edge.
  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(period_ns / 2.0);
  endtask

  task automatic axi_sample_point();
    #(period_ns * 1.25);
  endtask

  function automatic bit axi_take_excused();
    return axi_stall_ok || core_reset_on || (cycle - core_release_cycle < 40) || axi_reset_on;
  endfunction

  task automatic axi_lock();
    while (axi_busy) @(negedge clk);
    axi_busy = 1;
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit done);
    int waited;
    int hold;
    bit seen_valid;

    done = 0;
    resp = 2'b11;
    axi_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_araddr  = 12'(rand32());
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1) break;
      if (axi_awready === 1'b1 || axi_wready === 1'b1)
        fail($sformatf("axi_awready %b and axi_wready %b apart for write to %03x", axi_awready, axi_wready, addr));
      waited++;
      if (waited == AXI_TAKE_LIMIT + 1 && !axi_take_excused())
        fail($sformatf("write to %03x not taken within %0d axi_clk cycles", addr, AXI_TAKE_LIMIT));
      axi_drive_point();
    end
    axi_take_cycle = cycle + 1;

    axi_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 12'(rand32());
    axi_wdata   = rand32();
    axi_wstrb   = 4'(rand32());
    axi_araddr  = 12'(rand32());
    hold        = urange(0, 2);
    waited      = 0;
    seen_valid  = 0;
    forever begin
      axi_bready = (waited >= hold);
      axi_awaddr = 12'(rand32());
      axi_wdata  = rand32();
      axi_wstrb  = 4'(rand32());
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_bready = 1'b0;
        return;
      end
      if (seen_valid && axi_bvalid !== 1'b1) fail("axi_bvalid fell before it was taken");
      if (axi_bvalid === 1'b1 && axi_bready) begin
        resp = axi_bresp;
        break;
      end
      seen_valid = (axi_bvalid === 1'b1);
      waited++;
      if (waited == AXI_RESP_LIMIT + hold + 1)
        fail($sformatf("no write response for %03x within %0d axi_clk cycles", addr, AXI_RESP_LIMIT));
      if (waited > 64) return;
      axi_drive_point();
    end
    axi_drive_point();
    axi_bready = 1'b0;
    done = 1;
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit done);
    int waited;
    int hold;
    bit seen_valid;
    bit [31:0] first_data;

    done = 0;
    resp = 2'b11;
    data = 32'hdead_beef;
    axi_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    axi_awaddr  = 12'(rand32());
    axi_wdata   = rand32();
    axi_wstrb   = 4'(rand32());
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_arvalid = 1'b0;
        return;
      end
      if (axi_arready === 1'b1) break;
      waited++;
      if (waited == AXI_TAKE_LIMIT + 1 && !axi_take_excused())
        fail($sformatf("read of %03x not taken within %0d axi_clk cycles", addr, AXI_TAKE_LIMIT));
      axi_drive_point();
    end
    axi_take_cycle = cycle + 1;

    axi_drive_point();
    axi_arvalid = 1'b0;
    axi_araddr  = 12'(rand32());
    hold        = urange(0, 2);
    waited      = 0;
    seen_valid  = 0;
    first_data  = 0;
    forever begin
      axi_rready = (waited >= hold);
      axi_awaddr = 12'(rand32());
      axi_wdata  = rand32();
      axi_wstrb  = 4'(rand32());
      axi_araddr = 12'(rand32());
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_rready = 1'b0;
        return;
      end
      if (seen_valid && axi_rvalid !== 1'b1) fail("axi_rvalid fell before it was taken");
      if (seen_valid && axi_rdata !== first_data) fail("axi_rdata changed while axi_rvalid waited");
      if (axi_rvalid === 1'b1 && axi_rready) begin
        resp = axi_rresp;
        data = axi_rdata;
        break;
      end
      seen_valid = (axi_rvalid === 1'b1);
      first_data = axi_rdata;
      waited++;
      if (waited == AXI_RESP_LIMIT + hold + 1)
        fail($sformatf("no read response for %03x within %0d axi_clk cycles", addr, AXI_RESP_LIMIT));
      if (waited > 64) return;
      axi_drive_point();
    end
    axi_drive_point();
    axi_rready = 1'b0;
    done = 1;
  endtask

  // Register accesses go through one server process, so that the master's
  // state machine is compiled once and not into every caller.
  bit        axi_req;
  bit        axi_req_write;
  bit [11:0] axi_req_addr;
  bit [31:0] axi_req_data;
  bit [3:0]  axi_req_strb;
  bit [31:0] axi_ack_data;
  bit [1:0]  axi_ack_resp;
  bit        axi_ack_done;

  initial begin : axi_server
    axi_req = 0;
    wait (engine_on);
    forever begin
      while (!axi_req) @(negedge clk);
      if (axi_req_write) axi_write(axi_req_addr, axi_req_data, axi_req_strb, axi_ack_resp, axi_ack_done);
      else axi_read(axi_req_addr, axi_ack_data, axi_ack_resp, axi_ack_done);
      axi_req = 0;
    end
  end

  task automatic axi_request(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    axi_lock();
    axi_req_write = write;
    axi_req_addr  = addr;
    axi_req_data  = data;
    axi_req_strb  = strb;
    axi_req       = 1;
    while (axi_req) @(negedge clk);
    axi_busy = 0;
  endtask

  task automatic rd(input bit [11:0] addr, output bit [31:0] data, input bit [1:0] want = RESP_OKAY);
    axi_request(0, addr, 0, 0);
    data = axi_ack_data;
    if (!axi_ack_done) fail($sformatf("read of %03x did not complete", addr));
    else if (axi_ack_resp !== want) fail($sformatf("read of %03x answered %b, expected %b", addr, axi_ack_resp, want));
  endtask

  task automatic wr(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                    input bit [1:0] want = RESP_OKAY);
    axi_request(1, addr, data, strb);
    if (!axi_ack_done) fail($sformatf("write of %03x did not complete", addr));
    else if (axi_ack_resp !== want) fail($sformatf("write of %03x answered %b, expected %b", addr, axi_ack_resp, want));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] want, input string what);
    bit [31:0] value;
    rd(addr, value);
    if (value !== want) fail($sformatf("%s (%03x) reads %08x, expected %08x", what, addr, value, want));
  endtask

  // Position read with its bounds: never behind an earlier reading, never ahead of now
  task automatic read_position(output longint position);
    bit [31:0] value;
    longint    low = p_known;
    longint    issued = sb.now_ext;
    rd(REG_POSITION, value);
    position = sb.extend(value);
    pos_hist_now.push_back(issued);
    pos_hist_p.push_back(position);
    if (pos_hist_p.size() > 32) begin
      void'(pos_hist_now.pop_front());
      void'(pos_hist_p.pop_front());
    end
    if (position > sb.now_ext + 1)
      fail($sformatf("POSITION %08x ahead of now %08x", value, sb.now_ext[31:0]));
    if (position < low && !core_reset_on)
      fail($sformatf("POSITION %08x went back below %08x", value, low[31:0]));
    if (position > p_known) p_known = position;
  endtask

  task automatic read_now(output longint now_value);
    bit [31:0] value;
    longint    low = sb.now_ext;
    rd(REG_NOW, value);
    now_value = sb.extend(value);
    if (now_value < low - 1 || now_value > sb.now_ext)
      fail($sformatf("NOW reads %08x, expected %08x to %08x", value, low[31:0], sb.now_ext[31:0]));
  endtask

  // NOW write while idle: starts a new epoch of the model
  task automatic set_now(bit [31:0] value);
    if (sb.pending_count() != 0) fail("bench wrote NOW while timers were armed");
    wait_until(last_planned_toggle + 12);
    wr(REG_NOW, value);
    wait_cycles(4);
    sb.restart(EPOCH + value);
    p_known = EPOCH + value;
    now_inc_hist.delete();
    recent_arms.delete();
  endtask

  task automatic check_counters(bit drained);
    bit [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      rd(REG_COUNTER + 12'(4 * i), value);
      void'(sb.check_counter(i, value, drained));
    end
  endtask

  task automatic read_counter(int index, output longint value);
    bit [31:0] raw;
    rd(REG_COUNTER + 12'(4 * index), raw);
    value = raw;
  endtask

  task automatic moved_sum(output longint total);
    longint v;
    total = 0;
    read_counter(CNT_EXPIRED, v);  total += v;
    read_counter(CNT_DROPPED, v);  total += v;
    read_counter(CNT_CASCADED, v); total += v;
    read_counter(CNT_DEFERRED, v); total += v;
  endtask

  // Credit counters of the block against the scheduler's books
  task automatic check_credits();
    bit [31:0] value;
    int        settle = 0;
    while (settle < 400) begin
      bit busy = 0;
      for (int q = 0; q < QUEUES; q++)
        if (!sched_hold[q] && (sched_ret[q] > 0 || sched_drain[q].size() > 0)) busy = 1;
      if (!busy) break;
      wait_cycles(4);
      settle += 4;
    end
    for (int q = 0; q < QUEUES; q++) begin
      rd(REG_CREDIT + 12'(4 * q), value);
      if (value !== 32'(sched_out[q]))
        fail($sformatf("CREDIT[%0d] reads %0d, scheduler gave %0d", q, value, sched_out[q]));
    end
  endtask

  task automatic check_next_due(bit [3:0] valid, bit [7:0] slot0, bit [7:0] slot1, bit [7:0] slot2, bit [7:0] slot3,
                                input string what);
    bit [31:0] value;
    bit [7:0]  slots[4];
    slots = '{slot0, slot1, slot2, slot3};
    for (int k = 0; k < 4; k++) begin
      rd(REG_NEXT_DUE + 12'(4 * k), value);
      if (value[8] !== valid[k] || value[31:9] !== 0 || (valid[k] && value[7:0] !== slots[k]))
        fail($sformatf("%s: NEXT_DUE%0d reads %08x, expected valid %b slot %02x", what, k, value, valid[k],
                       valid[k] ? slots[k] : 8'h00));
    end
  endtask

  // Wait until every arming due by now has given its event
  task automatic drain(int max_cycles);
    longint    start = cycle;
    int        owed;
    bit [31:0] status, position, now_value;
    forever begin
      owed = 0;
      foreach (sb.due_watch[i]) if (sb.due_watch[i].state == ARM_PENDING) owed++;
      if (cmd_q.size() == 0 && !cmd_offered && owed == 0 && sb.pending_due_count(sb.now_ext) == 0) break;
      if (cycle - start > max_cycles) break;
      wait_cycles(32);
    end
    wait_cycles(40);
    begin
      longint quiet_now = sb.now_ext;
      int     polls = 0;
      rd(REG_STATUS, status);
      while (status[1:0] != 2'b00 && polls < 100) begin
        wait_cycles(32);
        quiet_now = sb.now_ext;
        rd(REG_STATUS, status);
        polls++;
      end
      if (status[1:0] == 2'b00) sb.settle(quiet_now);
    end
    if (sb.check_drained(sb.now_ext) > 0) begin
      rd(REG_STATUS, status);
      rd(REG_POSITION, position);
      rd(REG_NOW, now_value);
      $display("drain: %0d events owed after %0d cycles; last event at cycle %0d; STATUS %08x POSITION %08x NOW %08x",
               sb.pending_due_count(sb.now_ext), cycle - start, last_event_cycle, status, position, now_value);
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  function automatic void scheduler_clear();
    for (int q = 0; q < QUEUES; q++) begin
      sched_occ[q] = 0;
      sched_out[q] = 0;
      sched_ret[q] = sched_cap[q];
      sched_drain[q].delete();
      crd_extra[q] = 0;
    end
  endfunction

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n            = 1'b0;
    core_reset_on    = 1;
    core_reset_cycle = cycle;
    sb.cycle         = cycle;
    sb.core_reset(cycle, RESET_WINDOW);
    recent_arms.delete();
    for (int i = 0; i < TIMERS; i++) reserved[i] = 0;
    wait_cycles(length);
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    core_reset_on      = 0;
    tick_plan.delete();
    toggle_hist.delete();
    now_inc_hist.delete();
    sb.restart(EPOCH);
    sb.counters_reset();
    p_known = EPOCH;
  endtask

  task automatic axi_reset(int axi_cycles);
    axi_drive_point();
    axi_rst_n    = 1'b0;
    axi_reset_on = 1;
    axi_awvalid  = 1'b0;
    axi_wvalid   = 1'b0;
    axi_arvalid  = 1'b0;
    axi_bready   = 1'b0;
    axi_rready   = 1'b0;
    repeat (axi_cycles) axi_drive_point();
    axi_rst_n    = 1'b1;
    axi_reset_on = 0;
  endtask

  // Scheduler reset: link down, every entry freed, link up, credits afresh
  // for the capacities of the moment
  task automatic scheduler_reset(int length);
    @(negedge clk);
    crd_link_drv = 1'b0;
    wait_cycles(length);
    scheduler_clear();
    crd_link_drv = 1'b1;
  endtask

  // AXI outputs while a reset holds the slave
  int axi_reset_age;
  int core_reset_age;

  initial begin : axi_monitor
    wait (engine_on);
    forever begin
      axi_drive_point();
      axi_sample_point();
      axi_reset_age  = (axi_rst_n === 1'b0) ? axi_reset_age + 1 : 0;
      core_reset_age = (rst_n === 1'b0) ? core_reset_age + 1 : 0;
      // two synchronizer stages, then one registered output
      if (axi_reset_age >= 4 && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high during the AXI reset");
      if (core_reset_age >= 5 && {axi_awready, axi_wready, axi_arready} !== 3'b0)
        fail("AXI slave takes an address during the core reset");
    end
  end

  task automatic start_run();
    rng_state          = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < 4; i++) void'(rand32());
    sb                 = new();
    tb_errors          = 0;
    cookie_seq         = 0;
    watchdog_cycles    = 3_000_000;
    cmd_offered        = 0;
    cmd_offer_cycle    = 0;
    cmds_taken         = 0;
    cmd_valid_cycles   = 0;
    cmd_wait_max       = 0;
    last_accept_cycle  = 0;
    cmd_gap_percent    = 0;
    keepup             = 1;
    p_force_hi         = 0;
    strict             = 1;
    deadline           = 100;
    p_known            = EPOCH;
    last_planned_toggle = -100;
    last_sync_cycle    = 0;
    tick_spacing       = 8;
    drain_min          = 2;
    drain_max          = 12;
    crd_link_drv       = 1'b1;
    crd_overflow_seen  = 0;
    link_low_prev      = 0;
    core_reset_on      = 1;
    core_reset_cycle   = 0;
    core_release_cycle = 0;
    axi_reset_on       = 1;
    axi_busy           = 0;
    axi_stall_ok       = 0;
    axi_reset_age      = 0;
    core_reset_age     = 0;
    last_event_cycle   = 0;
    events_total       = 0;
    evt_trace          = $test$plusargs("trace");
    cmd_trace          = $test$plusargs("trace");
    gen_on             = 0;
    gen_arm_percent    = 75;
    gen_id_lo          = 0;
    gen_id_hi          = TIMERS - 1;
    gen_l0_percent     = 55;
    gen_l1_percent     = 40;
    gen_l1_max         = 2047;
    gen_l0_max         = 255;
    gen_bank_only      = 0;
    gen_bank           = 0;
    gen_commands       = 0;
    mix_on             = 0;
    auto_tick          = 0;
    auto_tick_stop     = 0;
    watch_id           = -1;
    watch_event_cycle  = 0;
    for (int i = 0; i < TIMERS; i++) reserved[i] = 0;
    for (int q = 0; q < QUEUES; q++) begin
      sched_cap[q]  = 32;
      sched_hold[q] = 0;
    end
    scheduler_clear();

    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;
    tick_toggle  = 1'b0;
    cmd_valid    = 1'b0;
    cmd_opcode   = 2'b00;
    cmd_timer_id = 12'h000;
    cmd_delay    = 32'h0;
    cmd_queue    = 4'h0;
    cmd_cookie   = 32'h0;
    crd_return   = 16'h0;
    crd_link_up  = 1'b1;
    axi_awvalid  = 1'b0;
    axi_awaddr   = 12'h000;
    axi_wvalid   = 1'b0;
    axi_wdata    = 32'h0;
    axi_wstrb    = 4'h0;
    axi_bready   = 1'b0;
    axi_arvalid  = 1'b0;
    axi_araddr   = 12'h000;
    axi_rready   = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = 8'h00;

    if (self_test() != 0) fail("reference model disagrees with the placement rule");

    repeat (4) @(negedge clk);
    engine_on = 1;
    repeat (16) @(negedge clk);
    rst_n              = 1'b1;
    axi_rst_n          = 1'b1;
    core_reset_on      = 0;
    axi_reset_on       = 0;
    core_release_cycle = cycle;
    while (cmd_ready !== 1'b1 && cycle < 200) @(negedge clk);
    if (cmd_ready !== 1'b1) fail("cmd_ready never rose after reset");
    wait_cycles(40);
  endtask

  task automatic finish_run();
    int total;
    probe_summary();
    $display("FIGURE cycles %0d", cycle);
    total = tb_errors + sb.errors;
    // Mismatches are printed as they come; the simulator's exit status
    // reports them once, at the end. $finish ends the run only after this
    // time step, so the two outcomes must not fall through.
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", total, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // Probe counts of the run, and their errors
  function automatic void probe_summary();
    if (!probes_bound()) begin
      if ($test$plusargs("probes"))
        fail("probe: +probes given, but not every internal probe is bound");
      $display("probe: not compiled in, so the internal checks did not run (make probe-bench runs them)");
      return;
    end
    $display("probe: level-3 lists cascaded %0d, level-3 nodes checked at the cascade's rounding %0d",
             tw_probe_pkg::level3_lists, tw_probe_pkg::level3_checked);
    $display("probe: link pairs checked %0d, moves checked for oldest first %0d, command second pairs across an enable change %0d",
             tw_probe_pkg::pairs_checked, tw_probe_pkg::order_checked, tw_probe_pkg::en0_changes_behind);
    $display("probe: cycles with the context holding register empty %0d, %0d of them behind a full or owed queue",
             tw_probe_pkg::ctx_checked, tw_probe_pkg::ctx_contested);
    if (tw_probe_pkg::level3_lists > 0 && tw_probe_pkg::level3_checked == 0)
      fail("level-3 lists were cascaded, but the rounding check never ran");
    tb_errors += tw_probe_pkg::errors;
  endfunction

  function automatic bit probes_bound();
    return tw_probe_pkg::cascade_bound && tw_probe_pkg::arbiter_bound && tw_probe_pkg::race_bound;
  endfunction

  // =========================================================================
  // Shared pieces of the runs
  // =========================================================================

  // Timer of a given link bank, by index (2,048 per bank)
  function automatic int bank_timer(bit bank, int index);
    bit [10:0] upper = 11'(index);
    return int'({upper, ^upper ^ bank});
  endfunction

  function automatic tw_arming arming(bit [31:0] cookie);
    if (!sb.by_cookie.exists(cookie)) return null;
    return sb.by_cookie[cookie];
  endfunction

  function automatic void expect_event(bit [31:0] cookie, string what);
    tw_arming a = arming(cookie);
    if (a == null) fail($sformatf("%s: arm with cookie %08x was never taken", what, cookie));
    else if (a.state != ARM_SEEN) fail($sformatf("%s: no event yet for %s", what, a.describe()));
  endfunction

  function automatic void expect_no_event(bit [31:0] cookie, string what);
    tw_arming a = arming(cookie);
    if (a != null && a.state == ARM_SEEN) fail($sformatf("%s: unexpected event for %s", what, a.describe()));
  endfunction

  // Cancel everything the wheel holds beyond a horizon, so that a drain ends
  task automatic cancel_beyond(longint horizon);
    for (int id = 0; id < TIMERS; id++) begin
      tw_arming a = sb.current[id];
      if (a != null && a.state == ARM_PENDING && a.due_min > horizon) push_cancel(id);
    end
    wait_commands();
  endtask

  // Quiet wheel: no command, no owed event, then the counters
  task automatic settle_and_check(int max_cycles = 20000);
    drain(max_cycles);
    check_counters(1);
    check_credits();
  endtask

  // =========================================================================
  // Run workload: sustained mix and latency figures
  // =========================================================================

  task automatic test_workload();
    bit [31:0] cookie;
    tw_arming  a;
    longint    worst_first, slot_cycles, due;

    // first event on an idle block
    keepup = 1;
    strict = 1;
    deadline = 64;
    worst_first = 0;
    for (int i = 0; i < 8; i++) begin
      cookie = push_arm(i, 32'(2 + i % 3), i);
      wait_commands();
      wait_cycles(urange(1, 9));
      ticks(2 + i % 3, 20 + i);
      wait_cycles(60);
      a = arming(cookie);
      if (a == null || a.state != ARM_SEEN) fail("first-event probe gave no event");
      else if (a.seen_cycle - sb.sync_cycle[a.due_max] > worst_first)
        worst_first = a.seen_cycle - sb.sync_cycle[a.due_max];
    end
    $display("FIGURE first_event_cycles %0d", worst_first);
    if (worst_first > 10) fail($sformatf("first event %0d cycles after its tick, goal 10", worst_first));

    // one full slot, no cascade at its tick
    deadline = 1500;
    due = sb.now_ext + 40;
    if (due % 256 == 0) due++;
    for (int i = 0; i < 256; i++) void'(push_arm(256 + i, 32'(due - sb.now_ext), i % 16));
    wait_commands();
    tick_to(due, 16);
    wait_cycles(1600);
    if (!sb.last_event_cycle.exists(due)) begin
      fail("no event of the full slot");
      slot_cycles = 0;
    end else
      slot_cycles = sb.last_event_cycle[due] - sb.sync_cycle[due];
    $display("FIGURE slot256_cycles %0d", slot_cycles);
    if (slot_cycles > 800) fail($sformatf("256-timer slot took %0d cycles, goal 800", slot_cycles));
    drain(4000);

    // Sustained mix
    sustained_mix();

    // The mix empties the context holding register while the queue of the
    // last write's bank is full or owed, and the arbiter probe requires the
    // context port to be ready in each such cycle.
    $display("workload: %0d cycles with the context holding register empty behind a full or owed queue",
             tw_probe_pkg::ctx_contested);
    if (probes_bound() && tw_probe_pkg::ctx_contested == 0)
      fail("bench: the context holding register was never empty behind a full or owed queue");
  endtask

  // =========================================================================
  // Sustained mix
  // =========================================================================

  // Ticks every 20 cycles instead of 800. The mover's cost per timer does
  // not depend on the tick length, and faster ticks let level-1 slots roll
  // over four times in the window and bring armed timers back to the idle
  // pool, which 4,096 timers need at 375 arms per 1,000 cycles.
  localparam int MIX_TICK      = 20;
  localparam int MIX_WARMUP    = 10_400;
  localparam int MIX_WINDOW    = 21_000;
  localparam int MIX_AHEAD     = 40;      // ticks, so that every cancel lands before the late window
  localparam int MIX_PRELOAD   = 2300;

  function automatic void mix_release(int id);
    if (!mix_on || mix_in_pool[id] || reserved[id] || !sb.is_idle(id)) return;
    mix_in_pool[id] = 1;
    mix_pool.push_back(id);
  endfunction

  // An armed timer due on a multiple of 4, not yet cancelled
  function automatic bit mix_target(output int id);
    for (int tries = 0; tries < 8 && mix_targets.size() > 0; tries++) begin
      int       k = urange(0, mix_targets.size() - 1);
      tw_arming a = mix_targets[k];
      mix_targets.delete(k);
      if (sb.current[a.id] == a && a.state == ARM_PENDING && !reserved[a.id] &&
          a.due_min >= sb.now_ext + MIX_AHEAD) begin
        id = a.id;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit [31:0] mix_pick_delay();
    int        pick = urange(0, 99);
    bit [31:0] delay;
    if (pick < mix_l0_percent) delay = urange(8, 120);
    else if (pick < mix_l0_percent + mix_l1_percent) delay = urange(280, 480);
    else delay = urange(65536, 65536 + 4095);
    if (chance(50)) delay += 32'((4 - (sb.now_ext + delay) % 4) % 4);
    return delay;
  endfunction

  function automatic void gen_mix();
    int id;
    if (mix_cancels * 3 < mix_arms && mix_target(id)) begin
      push_cancel(id);
      mix_cancels++;
    end else if (mix_pool.size() > 0) begin
      id = mix_pool.pop_front();
      mix_in_pool[id] = 0;
      void'(push_arm(id, mix_pick_delay(), urange(0, 15)));
      mix_arms++;
    end else
      mix_starved++;
  endfunction

  // Taken commands and events of the mix
  function automatic void mix_arm_taken(tw_arming a);
    if (a.state != ARM_PENDING || a.options.size() != 1) return;
    if (mix_counting) mix_levels[a.options[0].kind]++;
    if (a.due_min % 4 == 0) mix_targets.push_back(a);
  endfunction

  function automatic void mix_cancel_taken(tw_arming a);
    if (a == null || a.state != ARM_KILL_PENDING || !a.cancelled)
      fail($sformatf("bench mix: cancel of timer %0d did not meet an armed timer well ahead of its due tick",
                     (a == null) ? -1 : a.id));
    else
      mix_cancelled.push_back(a);
  endfunction

  // Cancelled timers return to the pool only once dropped. Drops can only
  // be of timers due by POSITION, read after the counter, so when CNT_DROPPED
  // equals the number of cancelled timers due by then, all of them are gone.
  task automatic mix_prove_drops(longint dropped_base);
    longint   dropped, position, due_by_position;
    tw_arming keep[$];
    read_counter(CNT_DROPPED, dropped);
    read_position(position);
    dropped -= dropped_base;
    due_by_position = mix_proven;
    foreach (mix_cancelled[i]) begin
      if (mix_cancelled[i].state == ARM_MAYBE)
        fail($sformatf("bench mix: cancel of timer %0d fell into the late window", mix_cancelled[i].id));
      if (mix_cancelled[i].due_max <= position) due_by_position++;
    end
    if (dropped > due_by_position) begin
      if (mix_early_drops == 0)
        fail($sformatf("CNT_DROPPED counts %0d drops of the mix, but only %0d cancelled timers are due by POSITION %08x",
                       dropped, due_by_position, position[31:0]));
      mix_early_drops++;
    end else if (dropped == due_by_position) begin
      foreach (mix_cancelled[i]) begin
        tw_arming a = mix_cancelled[i];
        if (a.due_max <= position) begin
          a.gone = 1;
          mix_proven++;
          mix_release(a.id);
        end else
          keep.push_back(a);
      end
      mix_cancelled = keep;
    end
  endtask

  // Three arms of idle timers to one cancel of an armed timer, in every
  // cycle. Level-1 timers preloaded into the five slots that roll over in
  // the window keep the mover at work. They fall due in the later part of
  // each slot, because the cascade at the rollover fills the earlier part,
  // and off the multiples of 4, where half of the mix's arms already fall
  // due, so that no tick between those runs the mover dry.
  task automatic sustained_mix();
    longint    start, c0, c1, k0, k1, v0, v1, m0, m1, mc0, mc1, cas0, cas1, dropped_base, now_value;
    longint    lag, lag_max, samples, lag_samples, busy_samples, idle_samples, pool_min;
    bit [31:0] status;
    longint    window_open, window_now;
    bit        measuring;

    set_now(32'h0001_FB00);
    keepup = 0;
    strict = 0;
    start  = sb.now_ext;
    for (int i = 0; i < MIX_PRELOAD; i++) begin
      int delay = 512 + 256 * (i % 5) + 128 + (i * 7) % 128;
      if ((sb.now_ext + delay) % 4 == 0) delay += 1 + (i / 5) % 3;
      void'(push_arm(i, 32'(delay), i % 16));
    end
    wait_commands();

    mix_pool.delete();
    for (int i = 0; i < TIMERS; i++) mix_in_pool[i] = 0;
    mix_on = 1;
    for (int i = 0; i < TIMERS; i++) begin
      int j = (i * 1237 + 91) % TIMERS;
      mix_release(j);
    end
    mix_targets.delete();
    mix_cancelled.delete();
    mix_proven     = 0;
    mix_arms       = 0;
    mix_cancels    = 0;
    mix_starved    = 0;
    mix_early_drops = 0;
    mix_counting   = 0;
    foreach (mix_levels[i]) mix_levels[i] = 0;
    mix_l0_percent = 85;
    mix_l1_percent = 12;
    read_counter(CNT_DROPPED, dropped_base);

    tick_spacing = MIX_TICK;
    auto_tick    = 1;
    window_open  = cycle + MIX_WARMUP;
    measuring    = 0;
    samples      = 0;
    lag_samples  = 0;
    busy_samples = 0;
    idle_samples = 0;
    lag_max      = 0;
    pool_min     = TIMERS;
    c0 = 0;
    while (!measuring || cycle < c0 + MIX_WINDOW) begin
      if (!measuring && cycle >= window_open) begin
        measuring    = 1;
        mix_counting = 1;
        mix_starved  = 0;
        k0  = cmds_taken;
        v0  = cmd_valid_cycles;
        c0  = cycle;
        mc0 = cycle;
        window_now = sb.now_ext;
        moved_sum(m0);
        read_counter(CNT_CASCADED, cas0);
      end
      mix_prove_drops(dropped_base);
      now_value = sb.now_ext;
      rd(REG_STATUS, status);
      if (measuring) begin
        samples++;
        if (status[1]) lag_samples++;
        if (status[0]) busy_samples++;
        if (status[1:0] == 2'b00) idle_samples++;
        lag = now_value - p_known;
        if (lag > lag_max) lag_max = lag;
        if (mix_pool.size() < pool_min) pool_min = mix_pool.size();
      end
      wait_cycles(60);
    end
    k1  = cmds_taken;
    v1  = cmd_valid_cycles;
    c1  = cycle;
    mc1 = cycle;
    moved_sum(m1);
    read_counter(CNT_CASCADED, cas1);
    mix_counting = 0;

    $display("FIGURE cmd_per_kcycle %0d", (k1 - k0) * 1000 / (c1 - c0));
    $display("FIGURE moved_per_kcycle %0d", (m1 - m0) * 1000 / (mc1 - mc0));
    $display("workload: window %0d cycles from now %08x, ticks every %0d cycles, command offered in %0d cycles",
             c1 - c0, window_now[31:0], MIX_TICK, v1 - v0);
    $display("workload: %0d commands, %0d moves of which %0d cascades", k1 - k0, m1 - m0, cas1 - cas0);
    $display("workload: arms placed on level 0 %0d, level 1 %0d, level 2 %0d, level 3 %0d, at once %0d",
             mix_levels[PLACE_L0], mix_levels[PLACE_L1], mix_levels[PLACE_L2], mix_levels[PLACE_L3], mix_levels[PLACE_NOW]);
    $display("workload: %0d of %0d status samples lagging, %0d busy, %0d with the mover idle; lag up to %0d ticks; idle pool down to %0d",
             lag_samples, samples, busy_samples, idle_samples, lag_max, pool_min);
    $display("workload: %0d arms and %0d cancels since the start, %0d cancelled timers proven dropped",
             mix_arms, mix_cancels, mix_proven);
    if (mix_early_drops > 0)
      fail($sformatf("CNT_DROPPED ran ahead of the cancelled timers due by POSITION in %0d readings", mix_early_drops));

    if ((k1 - k0) * 1000 < 500 * (c1 - c0))
      fail($sformatf("commands per 1,000 cycles %0d, goal 500", (k1 - k0) * 1000 / (c1 - c0)));
    if ((m1 - m0) * 1000 < 500 * (mc1 - mc0))
      fail($sformatf("moves per 1,000 cycles %0d, goal 500", (m1 - m0) * 1000 / (mc1 - mc0)));

    // the mix itself
    if (v1 - v0 < c1 - c0) fail($sformatf("bench mix: no command offered in %0d cycles of the window", (c1 - c0) - (v1 - v0)));
    if (mix_starved > 0) fail($sformatf("bench mix: idle pool empty %0d times", mix_starved));
    if ((cas1 - cas0) * 3 > (m1 - m0)) fail("bench mix: more than a third of the moves were cascades");
    if (mix_levels[PLACE_L0] == 0 || mix_levels[PLACE_L1] == 0 || mix_levels[PLACE_L2] == 0)
      fail("bench mix: arms not spread over levels 0 to 2");
    if (idle_samples > 0)
      fail($sformatf("bench mix: mover without work in %0d of %0d samples, with commands taken at %0d per 1,000 cycles",
                     idle_samples, samples, (k1 - k0) * 1000 / (c1 - c0)));

    // wind down: far timers are cancelled, the rest expire
    mix_on = 0;
    wait_commands();
    cancel_beyond(sb.now_ext + 700);
    tick_spacing   = 8;
    auto_tick_stop = sb.last_due() + 1;
    while (sb.now_ext < auto_tick_stop) wait_cycles(256);
    auto_tick = 0;
    auto_tick_stop = 0;
    settle_and_check(40000);
    read_now(now_value);
  endtask

  // =========================================================================
  // Run r1: placement against the position around level-1 rollovers
  // =========================================================================

  task automatic test_r1();
    longint    r, s, t, base;
    int        id;
    int        hits[7][17];
    int        covered;
    bit [31:0] cookies[$];
    int        offsets[$];
    bit [31:0] status;
    bit        lag_seen;
    longint    position;

    foreach (hits[d, o]) hits[d][o] = 0;
    keepup   = 1;
    strict   = 1;
    deadline = 200;
    id = 0;
    set_now(32'h0000_02F0);

    // wheel that keeps up: arms taken in every cycle around the tick of the rollover
    for (int k = 0; k < 8; k++) begin
      r = EPOCH + 32'h300 + k * 256;
      tick_to(r - 2, 8);
      t = plan_tick(cycle + 30);
      t = plan_tick(t + 60);
      s = t + 2;
      for (int o = -8; o <= 8; o++) begin
        cookies.push_back(push_arm(id, 32'(250 + (o + 8 + k) % 7), (o + 8) % 16, s + o));
        offsets.push_back(o);
        id++;
      end
      void'(plan_tick(s + 60));
      wait_commands();
      wait_until(s + 70);
    end
    tick_to(sb.now_ext + 262, 8);
    drain(4000);
    foreach (cookies[i]) begin
      tw_arming a = arming(cookies[i]);
      expect_event(cookies[i], "r1 keep-up");
      if (a != null) begin
        int o = int'(a.accept_cycle - (sb.sync_cycle.exists(a.n + 1) ? sb.sync_cycle[a.n + 1] : sb.sync_cycle[a.n]));
        if (a.delay >= 250 && a.delay <= 256 && o >= -8 && o <= 8) hits[a.delay - 250][o + 8]++;
      end
    end
    covered = 0;
    foreach (hits[d, o]) if (hits[d][o] > 0) covered++;
    $display("r1: %0d of 119 pairs of delay and cycle offset reached", covered);

    // lagging wheel: 1,000 timers cascaded at the rollover and 600 due three
    // ticks before it, with fast ticks
    base = sb.now_ext;
    r = ((base + 300) / 256 + 1) * 256;
    keepup = 0;
    strict = 0;
    for (int i = 0; i < 1000; i++) void'(push_arm(2100 + i, 32'(r + 4 + i % 250 - sb.now_ext), i % 16));
    wait_commands();
    tick_to(r - 200, 8);
    for (int i = 0; i < 600; i++) void'(push_arm(1000 + i, 32'(r - 3 - sb.now_ext), i % 16));
    wait_commands();
    tick_to(r - 4, 16);
    t = 0;
    for (int i = 0; i < 4; i++) t = plan_tick(cycle + 2);
    s = t + 2;
    for (int i = 0; i < 12; i++) void'(plan_tick(cycle + 2));
    cookies.delete();
    for (int o = -8; o <= 16; o++) cookies.push_back(push_arm(2000 + o + 8, 32'(250 + (o + 8) % 7), (o + 8) % 16, s + o));
    lag_seen = 0;
    for (int i = 0; i < 8; i++) begin
      read_position(position);
      $display("r1: cycle %0d, now %08x, POSITION %08x", cycle, sb.now_ext[31:0], position[31:0]);
      if (position < sb.now_ext - 1) lag_seen = 1;
    end
    wait_commands();
    if (!lag_seen) $display("r1: note, POSITION kept up with NOW through the burst, so no arm met a lagging wheel");
    tick_to(r + 270, 8);
    drain(8000);
    foreach (cookies[i]) expect_event(cookies[i], "r1 lagging");
    check_counters(1);
  endtask

  // =========================================================================
  // Run r2: rounding and refusal
  // =========================================================================

  typedef struct {
    bit [31:0] position;
    bit [31:0] delay;
  } place_case_t;

  task automatic place_and_look(bit [31:0] position, bit [31:0] delay);
    bit [31:0] cookie;
    tw_arming  a;
    bit [3:0]  valid;
    bit [7:0]  slot;
    int        level;
    string     what;

    core_reset(urange(8, 12));
    wait_cycles(20);
    set_now(position);
    cookie = push_arm(7, delay, 3);
    wait_commands();
    wait_cycles(30);
    a = arming(cookie);
    what = $sformatf("P=%08x delay %08x", position, delay);
    if (a == null || a.options.size() != 1) begin
      fail({what, ": bench lost the placement"});
      return;
    end
    valid = 4'b0000;
    slot  = 0;
    level = -1;
    case (a.options[0].kind)
      PLACE_L0: level = 0;
      PLACE_L1: level = 1;
      PLACE_L2: level = 2;
      PLACE_L3: level = 3;
      default:  level = -1;
    endcase
    if (level >= 0) begin
      valid[level] = 1'b1;
      slot = 8'(a.options[0].due >> (8 * level));
    end
    $display("r2: %s -> %s E'=%08x", what, kind_name(a.options[0].kind), a.options[0].due[31:0]);
    check_next_due(valid, slot, slot, slot, slot, what);
    check_counters(0);
  endtask

  task automatic test_r2();
    place_case_t cases[$];
    bit [31:0]   cookie_old, cookie_new, cookie;
    longint      v1, v2, t, s, x;
    bit [31:0]   refused_delay;
    tw_arming    a;

    keepup = 1;
    strict = 1;
    deadline = 200;

    // datasheet examples, the 2^32 limit and the digits of levels 2 and 3
    cases = '{
      '{32'h0000_0100, 32'h0000_0000}, '{32'h0000_0100, 32'h0000_0001},
      '{32'h0000_FF80, 32'h0000_FF00}, '{32'h0000_FF80, 32'h00FF_FFFF}, '{32'h0000_FE80, 32'h00FF_FFFF},
      '{32'h0000_0000, 32'h00FF_0001}, '{32'h00FF_FF01, 32'hFFFF_FFFF},
      '{32'h0000_0000, 32'hFFFF_0000}, '{32'h0000_0000, 32'hFFFF_0001},
      '{32'h1234_5678, 32'hFFFE_0000}, '{32'h1234_5678, 32'hFFFE_0001},
      '{32'hFFFF_0001, 32'hFFFE_0000}, '{32'hFFFF_0001, 32'hFFFE_0001},
      '{32'h0000_FFFF, 32'hFFFE_0001}, '{32'h0001_0001, 32'hFFFE_FFFF},
      '{32'h0001_0002, 32'hFFFF_FFFF}, '{32'h0001_0000, 32'hFFFF_0000},
      '{32'h0001_0000, 32'hFFFF_FFFF}, '{32'h0001_0000, 32'hFFFF_0001},
      '{32'h0001_0001, 32'hFFFF_0000},
      '{32'h0000_1000, 32'h0000_00FF}, '{32'h0000_1000, 32'h0000_0100},
      '{32'h0001_2345, 32'h0000_FFFF}, '{32'h0001_2345, 32'h0001_0000},
      '{32'h0001_2300, 32'h0001_0000}, '{32'h0001_2301, 32'h0001_00FF},
      '{32'h0001_FF80, 32'h0001_007F},
      '{32'h0001_0000, 32'h00FF_FF00}, '{32'h0001_0000, 32'h00FF_FF01},
      '{32'h0001_0000, 32'h00FF_FFFF}, '{32'h0001_0000, 32'h0100_0000},
      '{32'h00FF_0001, 32'h0100_0000}, '{32'hF000_0001, 32'h1000_0000},
      '{32'h00FF_FF00, 32'h0000_0100}, '{32'h00FF_0000, 32'h00FF_FFFF}
    };
    foreach (cases[i]) place_and_look(cases[i].position, cases[i].delay);

    // a refused re-arm keeps the earlier arming
    core_reset(10);
    wait_cycles(20);
    set_now(32'h00FF_FE00);
    cookie_old = push_arm(11, 32'd300, 5);
    cookie_new = push_arm(11, 32'hFFFF_FFFF, 6);
    wait_commands();
    a = arming(cookie_new);
    if (a == null || !a.must_refuse) fail("r2: bench expected the re-arm to be refused");
    tick_to(sb.now_ext + 301, 8);
    drain(2000);
    expect_event(cookie_old, "r2 refused re-arm keeps the old arming");
    expect_no_event(cookie_new, "r2 refused re-arm");
    check_counters(1);

    // lag of exactly two ticks, with delays whose refusal depends on it
    core_reset(10);
    wait_cycles(20);
    // 1,200 timers due at 0x3FFFF and a cascade of 800 at 0x40000 hold P
    // at 0x40000 while now runs two ticks ahead
    set_now(32'h0003_FE00);
    keepup = 0;
    strict = 0;
    for (int i = 0; i < 800; i++) void'(push_arm(bank_timer(i % 2, i / 2), 32'(EPOCH + 32'h0004_0010 + i % 224 - sb.now_ext), i % 16));
    wait_commands();
    tick_to(EPOCH + 32'h0003_FF10, 8);
    for (int i = 800; i < 2000; i++) void'(push_arm(bank_timer(i % 2, i / 2), 32'(EPOCH + 32'h0003_FFFF - sb.now_ext), i % 16));
    wait_commands();
    tick_to(EPOCH + 32'h0003_FFFE, 8);
    t = plan_tick(cycle + 2);
    for (int i = 0; i < 3; i++) t = plan_tick(t + 8);
    wait_until(t + 6);
    read_position(v1);
    x = sb.now_ext;
    // Refused only against P = 0x40000: rounded up, E' - P is then exactly 2^32
    refused_delay = 32'(TWO_32 - (x - v1) - 32'h8000);
    p_known    = v1;
    p_force_hi = v1;
    cookie = push_arm(3000, refused_delay, 1);
    void'(push_arm(3001, 32'hFFFE_0000, 2));
    void'(push_arm(3002, 32'hFFFE_FFFF, 3));
    void'(push_arm(3003, 32'h0000_FFFE, 4));
    void'(push_arm(3004, 32'h0000_FFFF, 5));
    void'(push_arm(3005, 32'h00FF_FFFD, 6));
    wait_commands();
    wait_cycles(PLACE_CYCLES);
    p_force_hi = 0;
    read_position(v2);
    $display("r2: now %08x, POSITION %08x before and %08x after the arms", x[31:0], v1[31:0], v2[31:0]);
    if (v2 != v1) fail("r2: POSITION moved while the arms were placed, so the bench cannot tell their placement");
    a = arming(cookie);
    if (v1 == EPOCH + 32'h0004_0000 && (a == null || !a.must_refuse))
      fail("r2: bench expected the arm against P = 0x40000 to be refused");
    $display("r2: arms placed %0d ticks behind now, delay %08x refused against P", x - v1, refused_delay);
    if (v1 != EPOCH + 32'h0004_0000) $display("r2: note, P had left 0x40000, so the refusal case was not reached");
    drain(20000);
    check_counters(1);
    core_reset(10);

    // level-3 nodes through the cascade
    wait_cycles(20);
    keepup = 1;
    strict = 0;
    for (int i = 0; i < 128; i++) void'(push_arm(bank_timer(i % 2, 200 + i), 32'h0100_0000 + 32'(2 * i) * 32'h0001_0000, i % 16));
    wait_commands();
    check_next_due(4'b1000, 0, 0, 0, 8'h01, "128 arms on level 3");
    // Cancelled timers stay linked, and NOW may be written while no timer is
    // armed, so P can be taken to just before their level-3 slot rolls over.
    for (int i = 0; i < 128; i++) push_cancel(bank_timer(i % 2, 200 + i));
    wait_commands();
    x = tw_probe_pkg::level3_checked;
    set_now(32'h00FF_FFF0);
    tick_to(EPOCH + 32'h0100_0020, 8);
    wait_cycles(600);
    $display("r2: %0d level-3 nodes checked at the cascade's rounding", tw_probe_pkg::level3_checked - x);
    if (probes_bound() && tw_probe_pkg::level3_checked - x < 128)
      fail($sformatf("r2: %0d of 128 level-3 nodes reached the cascade's rounding", tw_probe_pkg::level3_checked - x));
    core_reset(10);
  endtask

  // =========================================================================
  // Run r3: rates outside the mix
  // =========================================================================

  // Rates that the datasheet states outside the mix, per 1,000 cycles. A
  // measured rate passes at 90 % of its figure or more.
  localparam int RATE_CASCADE   = 490;
  localparam int RATE_ONE_LEVEL = 500;
  localparam int RATE_ONE_BANK  = 330;
  localparam int RATE_BANK_MOVE = 330;
  localparam int RATE_BANK_CASCADE     = 245;
  localparam int RATE_BANK_CASCADE_ARM = 250;
  localparam int RATE_REARM     = 55;
  localparam int RATE_TOLERANCE = 90;

  function automatic longint per_kcycle(longint count, longint cycles);
    return count * 1000 / cycles;
  endfunction

  function automatic void check_rate(string what, longint count, longint cycles, int figure);
    if (count * 1000 * 100 < longint'(figure) * RATE_TOLERANCE * cycles)
      fail($sformatf("%s at %0d per 1,000 cycles, below %0d %% of the stated %0d",
                     what, per_kcycle(count, cycles), RATE_TOLERANCE, figure));
  endfunction

  task automatic test_r3();
    longint c0, c1, v0, v1, k0, m0, m1;
    longint rate, due, slot_cycles;
    bit [31:0] status;

    keepup = 1;
    strict = 0;

    // cascades alone: 1,200 timers on level-1 slot 3
    set_now(32'h0000_00F0);
    for (int i = 0; i < 1200; i++) void'(push_arm(i, 32'(EPOCH + 32'h301 + (i % 255) - sb.now_ext), i % 16));
    wait_commands();
    tick_to(EPOCH + 32'h2FF, 8);
    wait_cycles(40);
    tick_to(EPOCH + 32'h300, 8);
    wait_cycles(40);
    c0 = cycle;
    read_counter(CNT_CASCADED, v0);
    wait_cycles(600);
    read_counter(CNT_CASCADED, v1);
    c1 = cycle;
    rate = per_kcycle(v1 - v0, c1 - c0);
    $display("FIGURE cascade_per_kcycle %0d", rate);
    if (v1 >= 1200) $display("r3: the cascade ended inside the window, so the rate is a lower bound");
    else check_rate("cascades alone", v1 - v0, c1 - c0, RATE_CASCADE);
    tick_to(EPOCH + 32'h400, 8);
    drain(10000);

    // arms that all land on level 0, mover idle
    c0 = cycle;
    k0 = cmds_taken;
    for (int i = 0; i < 1000; i++) void'(push_arm(1500 + i, urange(20, 255), i % 16));
    wait_commands();
    rate = per_kcycle(cmds_taken - k0, last_accept_cycle - c0);
    $display("FIGURE one_level_arm_per_kcycle %0d", rate);
    check_rate("arms on one level", cmds_taken - k0, last_accept_cycle - c0, RATE_ONE_LEVEL);
    tick_to(sb.now_ext + 256, 8);
    drain(10000);

    // arms on link bank 0 while the mover walks 1,000 bank-0 timers
    for (int i = 0; i < 1000; i++) void'(push_arm(bank_timer(0, i), 32'd40, i % 16));
    wait_commands();
    tick_to(sb.now_ext + 39, 8);
    void'(plan_tick(cycle + 4));
    wait_cycles(20);
    c0 = cycle;
    k0 = cmds_taken;
    for (int i = 0; i < 400; i++) void'(push_arm(bank_timer(0, 1000 + i), 32'd3000, i % 16));
    moved_sum(m0);
    v0 = cycle;
    wait_commands();
    moved_sum(m1);
    v1 = cycle;
    rate = per_kcycle(cmds_taken - k0, last_accept_cycle - c0);
    rd(REG_STATUS, status);
    $display("FIGURE one_bank_arm_per_kcycle %0d", rate);
    $display("FIGURE one_bank_moved_per_kcycle %0d", per_kcycle(m1 - m0, v1 - v0));
    $display("r3: mover busy at the end of the bank-0 arms: %0d", status[0]);
    check_rate("arms on one link bank", cmds_taken - k0, last_accept_cycle - c0, RATE_ONE_BANK);
    check_rate("mover during arms on its link bank", m1 - m0, v1 - v0, RATE_BANK_MOVE);
    if (!status[0]) fail("bench: the bank-0 walk ended before the bank-0 arms, so the arm rate was not taken against the mover");
    drain(10000);
    cancel_beyond(sb.now_ext);
    drain(2000);

    // a bank-0 slot of 256 timers, with bank-0 arms offered all through its tick
    due = sb.now_ext + 40;
    if (due % 256 == 0) due++;
    for (int i = 0; i < 256; i++) void'(push_arm(bank_timer(0, i), 32'(due - sb.now_ext), i % 16));
    wait_commands();
    tick_to(due - 1, 8);
    for (int i = 0; i < 600; i++) void'(push_arm(bank_timer(0, 256 + i), 32'd3000, i % 16));
    wait_cycles(30);
    void'(plan_tick(cycle + 2));
    wait_commands();
    wait_cycles(200);
    if (!sb.last_event_cycle.exists(due) || !sb.sync_cycle.exists(due)) begin
      fail("no event of the bank-0 slot");
      slot_cycles = 0;
    end else begin
      slot_cycles = sb.last_event_cycle[due] - sb.sync_cycle[due];
      $display("r3: bank-0 slot of 256 timers took %0d cycles from its tick, bank-0 arms taken until %0d cycles after it",
               slot_cycles, last_accept_cycle - sb.sync_cycle[due]);
      if (slot_cycles > 800)
        fail($sformatf("bank-0 slot of 256 timers took %0d cycles under bank-0 arms, more than its 800-cycle tick", slot_cycles));
      if (last_accept_cycle < sb.last_event_cycle[due])
        fail("bench: the bank-0 arms ended before the last event of the bank-0 slot");
    end
    cancel_beyond(sb.now_ext);
    drain(2000);

    // a slot of 256 timers on one bank, with cancels of far timers of that
    // bank in every cycle of its tick
    // Each cancel of a linked timer writes one context word and no link word,
    // so the stream presses the context bank that the walk reads. Cancelled
    // timers stay linked, and their cancels repeat.
    for (int bank = 0; bank < 2; bank++) begin
      due = sb.now_ext + 40;
      if (due % 256 == 0) due++;
      for (int i = 0; i < 256; i++) void'(push_arm(bank_timer(bank, i), 32'(due - sb.now_ext), i % 16));
      for (int i = 0; i < 32; i++) void'(push_arm(bank_timer(bank, 900 + i), 32'd3000, i % 16));
      wait_commands();
      tick_to(due - 1, 8);
      read_counter(CNT_CANCEL, v0);
      for (int i = 0; i < 1200; i++) push_cancel(bank_timer(bank, 900 + i % 32));
      wait_cycles(30);
      void'(plan_tick(cycle + 2));
      wait_commands();
      read_counter(CNT_CANCEL, v1);
      wait_cycles(200);
      if (v1 - v0 != 1200)
        fail($sformatf("CNT_CANCEL rose by %0d over 1,200 cancels of linked timers", v1 - v0));
      if (!sb.last_event_cycle.exists(due) || !sb.sync_cycle.exists(due)) begin
        fail($sformatf("no event of the bank-%0d slot under cancels", bank));
      end else begin
        slot_cycles = sb.last_event_cycle[due] - sb.sync_cycle[due];
        $display("r3: bank-%0d slot of 256 timers took %0d cycles from its tick, bank-%0d cancels taken until %0d cycles after it",
                 bank, slot_cycles, bank, last_accept_cycle - sb.sync_cycle[due]);
        if (slot_cycles > 800)
          fail($sformatf("bank-%0d slot of 256 timers took %0d cycles under bank-%0d cancels, more than its 800-cycle tick",
                         bank, slot_cycles, bank));
        if (last_accept_cycle < sb.last_event_cycle[due])
          fail($sformatf("bench: the bank-%0d cancels ended before the last event of the bank-%0d slot", bank, bank));
      end
      cancel_beyond(sb.now_ext);
      drain(2000);
    end

    // cascades of one bank's timers, with cancels of far timers of that bank
    // in every cycle from before the rollover: a chain read refused by a full
    // write queue is served before new writes enter it, so the mover keeps
    // its share of the bank (interface datasheet, section 7)
    for (int bank = 0; bank < 2; bank++) begin
      longint roll;
      roll = ((sb.now_ext + 300) / 256 + 1) * 256;
      for (int i = 0; i < 600; i++) void'(push_arm(bank_timer(bank, i), 32'(roll + 1 + i % 255 - sb.now_ext), i % 16));
      for (int i = 0; i < 32; i++) void'(push_arm(bank_timer(bank, 900 + i), 32'd3000, i % 16));
      wait_commands();
      tick_to(roll - 1, 8);
      wait_cycles(40);
      for (int i = 0; i < 1500; i++) push_cancel(bank_timer(bank, 900 + i % 32));
      wait_cycles(30);
      void'(plan_tick(cycle + 2));
      wait_cycles(40);
      c0 = cycle;
      read_counter(CNT_CASCADED, v0);
      wait_cycles(600);
      read_counter(CNT_CASCADED, v1);
      c1 = cycle;
      $display("r3: bank-%0d cascades under bank-%0d cancels: %0d per 1,000 cycles, %0d cancels still offered after the window",
               bank, bank, per_kcycle(v1 - v0, c1 - c0), cmd_q.size());
      check_rate($sformatf("cascades of bank-%0d timers under bank-%0d cancels", bank, bank), v1 - v0, c1 - c0, RATE_BANK_MOVE);
      if (cmd_q.size() == 0)
        fail($sformatf("bench: the bank-%0d cancels ended inside the cascade window", bank));
      wait_commands();
      tick_to(sb.now_ext + 256, 8);
      drain(10000);
      cancel_beyond(sb.now_ext);
      drain(2000);
    end

    // cascades of one bank's timers, with arms of idle timers of that bank
    // offered in every cycle from before the rollover: each cascade move
    // writes two link words, and the mover and the arms share the bank at
    // about one every 4 cycles each (interface datasheet, section 7)
    for (int bank = 0; bank < 2; bank++) begin
      longint roll, k1;
      roll = ((sb.now_ext + 300) / 256 + 1) * 256;
      for (int i = 0; i < 600; i++) void'(push_arm(bank_timer(bank, i), 32'(roll + 1 + i % 255 - sb.now_ext), i % 16));
      wait_commands();
      tick_to(roll - 1, 8);
      wait_cycles(40);
      for (int i = 0; i < 600; i++) void'(push_arm(bank_timer(bank, 1400 + i), 32'd3000, i % 16));
      wait_cycles(30);
      void'(plan_tick(cycle + 2));
      wait_cycles(40);
      c0 = cycle;
      k0 = cmds_taken;
      read_counter(CNT_CASCADED, v0);
      wait_cycles(600);
      read_counter(CNT_CASCADED, v1);
      k1 = cmds_taken;
      c1 = cycle;
      $display("r3: bank-%0d cascades under bank-%0d arms: %0d per 1,000 cycles, arms %0d per 1,000 cycles, %0d arms still offered after the window",
               bank, bank, per_kcycle(v1 - v0, c1 - c0), per_kcycle(k1 - k0, c1 - c0), cmd_q.size());
      check_rate($sformatf("cascades of bank-%0d timers under bank-%0d arms", bank, bank), v1 - v0, c1 - c0, RATE_BANK_CASCADE);
      check_rate($sformatf("bank-%0d arms under a bank-%0d cascade", bank, bank), k1 - k0, c1 - c0, RATE_BANK_CASCADE_ARM);
      if (cmd_q.size() == 0)
        fail($sformatf("bench: the bank-%0d arms ended inside the cascade window", bank));
      wait_commands();
      tick_to(sb.now_ext + 256, 8);
      drain(10000);
      cancel_beyond(sb.now_ext);
      drain(2000);
    end

    // back-to-back re-arms
    for (int i = 0; i < 200; i++) void'(push_arm(3000 + i, 32'd5000, i % 16));
    wait_commands();
    wait_cycles(50);
    c0 = cycle;
    k0 = cmds_taken;
    for (int i = 0; i < 200; i++) void'(push_arm(3000 + i, 32'd6000, i % 16));
    wait_commands();
    rate = per_kcycle(cmds_taken - k0, last_accept_cycle - c0);
    $display("FIGURE rearm_per_kcycle %0d", rate);
    check_rate("back-to-back re-arms", cmds_taken - k0, last_accept_cycle - c0, RATE_REARM);
    cancel_beyond(sb.now_ext);
    wait_cycles(100);
    settle_and_check();
  endtask

  // =========================================================================
  // Exact re-arm count
  // =========================================================================

  // An arm of a linked timer is a re-arm. Near its due tick the old arming
  // may still leave, and then it was staged before the arm took effect, so
  // the arm met an idle timer. Once every arming concerned has settled, the
  // arms counted in CNT_REARM are therefore exactly those that met a linked,
  // armed timer whose event never left.
  longint rt_base;

  task automatic rearm_track_start();
    read_counter(CNT_REARM, rt_base);
    rt_prev.delete();
    rt_new.delete();
    rt_link.delete();
    rt_on = 1;
  endtask

  task automatic rearm_track_check(string what);
    longint    value, want;
    int        unsure, raced_fired, raced_stopped;
    tw_arming  p, a;
    rt_on = 0;
    want = 0;
    unsure = 0;
    raced_fired = 0;
    raced_stopped = 0;
    foreach (rt_new[i]) begin
      p = rt_prev[i];
      a = rt_new[i];
      if (a.must_refuse || rt_link[i] == int'(LINK_NO) || p == null) continue;
      if (a.may_refuse || p.cancelled || p.stranded || p.may_refuse || p.state == ARM_PENDING) begin
        unsure++;
        continue;
      end
      if (p.state != ARM_SEEN) want++;
      if (rt_link[i] == int'(LINK_MAYBE)) begin
        if (p.state == ARM_SEEN) raced_fired++;
        else raced_stopped++;
      end
    end
    read_counter(CNT_REARM, value);
    $display("%s: %0d arms tracked, CNT_REARM +%0d, expected +%0d; %0d re-arms at the due tick stopped the old event, %0d met it already staged; %0d unsure",
             what, rt_new.size(), value - rt_base, want, raced_stopped, raced_fired, unsure);
    if (unsure > 0)
      fail($sformatf("%s: bench cannot settle %0d of the tracked re-arms", what, unsure));
    else if (value - rt_base != want)
      fail($sformatf("%s: CNT_REARM rose by %0d, but %0d arms met a linked timer whose old event never left",
                     what, value - rt_base, want));
    // the model's own range holds as well; then it takes the exact count
    void'(sb.check_counter(CNT_REARM, 32'(value), 1));
    sb.counter_written(CNT_REARM, value);
  endtask

  // =========================================================================
  // Re-arms while the mover walks a long due list (r4, review2)
  // =========================================================================

  // Builds a list of timers due at one tick on queue 0, so that the events
  // leave in the order of the walk, and re-arms timers close to and far
  // ahead of the mover while it walks.
  task automatic rearm_during_walk(int count, int first_id, int near, int far, int rounds, int others,
                                   output longint wait_worst);
    int        order[$];
    int        position_of[int];
    longint    due, s, t;
    int        direction, last, at;
    int        spare = 3500;
    longint    keep_wait;

    rearm_track_start();
    keepup   = 1;
    strict   = 1;
    deadline = 4 * count + 400;
    sched_cap[0] = 64;
    scheduler_reset(12);
    wait_cycles(80);
    drain_min = 2;
    drain_max = 6;
    due = sb.now_ext + 60;
    for (int i = 0; i < count; i++) begin
      order.push_back(first_id + i);
      position_of[first_id + i] = i;
      void'(push_arm(first_id + i, 32'(due - sb.now_ext), 0));
    end
    wait_commands();
    tick_to(due - 1, 8);
    evt_order.delete();
    t = plan_tick(cycle + 2);
    s = t + 2;
    wait_until(s);
    while (evt_order.size() < 3 && cycle < s + 400) @(negedge clk);
    direction = 1;
    if (evt_order.size() >= 3 && position_of.exists(evt_order[0]) && position_of.exists(evt_order[2]) &&
        position_of[evt_order[2]] < position_of[evt_order[0]])
      direction = -1;
    $display("walk: first events from timers %0d %0d %0d, walking %s", evt_order[0], evt_order[1], evt_order[2],
             direction > 0 ? "in arm order" : "against arm order");

    keep_wait = cmd_wait_max;
    cmd_wait_max = 0;
    for (int round = 0; round < rounds; round++) begin
      last = evt_order[evt_order.size() - 1];
      at = position_of.exists(last) ? position_of[last] : 0;
      for (int step = 1; step <= 4; step++) begin
        int ahead = (step == 1) ? 1 : (step == 2) ? 2 : (step == 3) ? near : far;
        int target = at + direction * ahead;
        if (target >= 0 && target < count) void'(push_arm(order[target], 32'(40 + round), 1 + round % 15));
      end
      for (int k = 0; k < others; k++) begin
        void'(push_arm(spare, 32'(200 + spare % 64), 2 + k % 14));
        spare++;
      end
      wait_commands();
      wait_cycles(urange(10, 30));
    end
    wait_worst = cmd_wait_max;
    if (keep_wait > cmd_wait_max) cmd_wait_max = keep_wait;
    wait_cycles(4 * count);
    tick_to(sb.now_ext + 260, 16);
    drain(8000);
    rearm_track_check("walk");
    sched_cap[0] = 32;
    scheduler_reset(12);
    wait_cycles(80);
  endtask

  task automatic test_r4();
    longint worst;
    rearm_during_walk(400, 100, 2, 20, 14, 3, worst);
    $display("FIGURE r4_cmd_wait_max_cycles %0d", worst);
    if (worst > 64) fail($sformatf("commands behind re-arms waited %0d cycles, bound 64", worst));
    check_counters(1);
    check_credits();
  endtask

  // =========================================================================
  // Run r5: arm, cascade insert, unlink and detach on one slot
  // =========================================================================

  task automatic test_r5();
    longint r, t1, tr, sr, s1, e;
    int     base, o;

    keepup   = 1;
    strict   = 1;
    deadline = 300;
    set_now(32'h0000_0EFC);
    for (int k = 0; k < 41; k++) begin
      r  = EPOCH + 32'h1000 + k * 32'h200;
      t1 = r + 1;
      base = 1000 + (k % 4) * 16;
      o = -12 + k;

      // level 1, cascaded into the slot at the rollover
      void'(push_arm(base + 0, 32'(t1 - sb.now_ext), 0));
      void'(push_arm(base + 1, 32'(t1 - sb.now_ext), 1));
      void'(push_arm(base + 2, 32'(t1 + 1 - sb.now_ext), 2));
      void'(push_arm(base + 3, 32'(t1 + 1 - sb.now_ext), 3));
      wait_commands();
      tick_to(r - 40, 8);

      // level 0, linked into the slot directly
      for (int i = 4; i < 8; i++) void'(push_arm(base + i, 32'(t1 - sb.now_ext), i));
      wait_commands();
      tick_to(r - 1, 8);
      tr = plan_tick(cycle + 30);
      sr = tr + 2;
      s1 = plan_tick(tr + 8) + 2;

      e = sr + o;
      void'(push_arm(base + 8, delay_to(t1, e, sr, s1, r), 8, e));
      void'(push_arm(base + 7, delay_to(t1, e + 1, sr, s1, r), 9, e + 1));
      void'(push_arm(base + 6, delay_to(t1, e + 2, sr, s1, r), 10, e + 2));
      void'(push_arm(base + 0, delay_to(t1, e + 3, sr, s1, r), 11, e + 3));
      push_cancel(base + 4, e + 4);
      void'(push_arm(base + 9, delay_to(t1, e + 5, sr, s1, r), 12, e + 5));
      wait_commands();
      wait_until(s1 + 40);
      tick_to(r + 8, 8);
    end
    drain(4000);
    check_counters(1);
  endtask

  // Delay that makes an arm taken at edge e due at tick target, with the
  // two ticks of the rollover synchronized at sr and s1
  function automatic bit [31:0] delay_to(longint target, longint e, longint sr, longint s1, longint r);
    longint n = r - 1;
    if (e >= sr + 2) n++;
    if (e >= s1 + 2) n++;
    return (target > n) ? 32'(target - n) : 32'd1;
  endfunction

  // =========================================================================
  // Run r6: core reset alone with events and credits in flight
  // =========================================================================

  // The edges themselves are checked in every cycle by the engine
  task automatic link_checks_after_reset();
    wait_until(core_release_cycle + 4);
  endtask

  task automatic traffic_on_every_queue(string what);
    bit [31:0] cookies[QUEUES];
    keepup   = 1;
    strict   = 1;
    deadline = 200;
    for (int q = 0; q < QUEUES; q++) cookies[q] = push_arm(4000 + q, 32'd2, q);
    wait_commands();
    ticks(2, 12);
    wait_cycles(200);
    for (int q = 0; q < QUEUES; q++) expect_event(cookies[q], what);
  endtask

  task automatic test_r6();
    longint s, e0;
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = 2;
    scheduler_clear();
    scheduler_reset(12);
    wait_cycles(40);
    drain_min = 3;
    drain_max = 6;
    for (int k = 0; k < 12; k++) begin
      keepup   = 1;
      strict   = 0;
      for (int i = 0; i < 48; i++) void'(push_arm(100 + i, 32'd5, i % 16));
      wait_commands();
      tick_to(sb.now_ext + 4, 10);
      s = plan_tick(cycle + 2) + 2;
      wait_until(s);
      while (last_event_cycle <= s && cycle < s + 200) @(negedge clk);
      e0 = cycle;
      wait_until(e0 + k);
      core_reset(8 + k % 5);
      link_checks_after_reset();
      wait_cycles(60);
      check_credits();
      traffic_on_every_queue($sformatf("r6 offset %0d", k));
      check_credits();
      check_counters(1);
    end
  endtask

  // =========================================================================
  // Run r7: large cascade, then a full slot on the next tick
  // =========================================================================

  task automatic test_r7();
    longint r, tr, s1, worst;
    worst = 0;
    for (int variant = 0; variant < 2; variant++) begin
      keepup   = 1;
      strict   = 0;
      r = EPOCH + 32'h1000 + variant * 32'h400;
      set_now(32'(r - 300));
      for (int i = 0; i < 400; i++) void'(push_arm(i, 32'(r + 2 + (i % 254) - sb.now_ext), i % 16));
      if (variant == 1)
        for (int i = 0; i < 256; i++) void'(push_arm(400 + i, 32'(r + 1 - sb.now_ext), i % 16));
      wait_commands();
      tick_to(r - 100, 8);
      if (variant == 0)
        for (int i = 0; i < 256; i++) void'(push_arm(400 + i, 32'(r + 1 - sb.now_ext), i % 16));
      wait_commands();
      tick_to(r - 1, 8);
      tr = plan_tick(cycle + 20);
      s1 = plan_tick(tr + 8) + 2;
      wait_until(s1 + 2500);
      if (!sb.last_event_cycle.exists(r + 1)) fail("r7: no event of the full slot");
      else begin
        s1 = sb.sync_cycle[r + 1];
        $display("r7: variant %0d, last event of the full slot %0d cycles after its tick", variant,
                 sb.last_event_cycle[r + 1] - s1);
        if (sb.last_event_cycle[r + 1] - s1 > worst) worst = sb.last_event_cycle[r + 1] - s1;
      end
      tick_to(r + 260, 8);
      drain(8000);
    end
    $display("FIGURE r7_slot_after_cascade_cycles %0d", worst);
    if (worst > 800) fail($sformatf("full slot after a large cascade took %0d cycles, bound 800", worst));
    check_counters(1);
  endtask

  // =========================================================================
  // Run resets
  // =========================================================================

  // A transfer cut by a reset: returns what the master saw
  task automatic transfer_under_reset(bit write, bit core, int delay_axi, bit [11:0] addr, bit [31:0] data,
                                      output bit done, output bit [1:0] resp, output bit [31:0] rdata,
                                      output longint taken);
    done  = 0;
    resp  = 2'b11;
    rdata = 0;
    axi_lock();
    axi_take_cycle = -1;
    axi_stall_ok   = 1;
    fork
      begin
        if (write) axi_write(addr, data, 4'hF, resp, done);
        else axi_read(addr, rdata, resp, done);
      end
      begin
        repeat (delay_axi) axi_drive_point();
        if (core) core_reset(8);
        else axi_reset(4);
      end
    join
    taken = axi_take_cycle;
    axi_stall_ok = 0;
    axi_busy = 0;
  endtask

  task automatic test_resets();
    bit [31:0] cookie, value, rdata;
    bit [1:0]  resp;
    bit        done;
    longint    taken, released_at, now_value;
    longint    earlier;

    // core reset alone, in mid-traffic
    keepup = 0;
    strict = 0;
    tick_spacing    = 12;
    auto_tick       = 1;
    gen_arm_percent = 75;
    gen_l0_percent  = 80;
    gen_l1_percent  = 20;
    gen_l1_max      = 600;
    gen_on          = 1;
    wait_cycles(3000);
    auto_tick = 0;
    gen_on    = 0;
    wait_until(last_planned_toggle + 3);
    keepup = 1;
    strict = 1;
    deadline = 100;
    fork
      begin
        axi_lock();
        axi_stall_ok = 1;
        axi_read(REG_COUNTER + 4 * CNT_ARM, rdata, resp, done);
        axi_stall_ok = 0;
        axi_busy = 0;
        if (!done) fail("read across the core reset did not complete");
        else if (!(resp == RESP_OKAY || (resp == RESP_SLVERR && rdata == 0)))
          fail($sformatf("read across the core reset answered %b with %08x", resp, rdata));
      end
      begin
        wait_cycles(urange(0, 6));
        fork
          core_reset(urange(8, 20));
          begin
            wait_cycles(4);
            tick_toggle = ~tick_toggle;
            cookie = push_arm(77, 32'd3, 7);
          end
        join
        released_at = core_release_cycle;
        link_checks_after_reset();
      end
    join
    expect_reg(REG_ID, 32'h5457_0001, "ID right after the core reset");
    wait_commands();
    if (arming(cookie) == null || arming(cookie).accept_cycle != released_at + 4)
      fail($sformatf("command offered across the core reset taken at edge r+%0d, expected r+3",
                     (arming(cookie) == null) ? -1 : arming(cookie).accept_cycle - released_at - 1));
    wait_cycles(30);
    read_now(now_value);
    check_next_due(4'b0001, 8'h03, 0, 0, 0, "after the core reset");
    check_counters(0);
    ticks(3, 12);
    wait_cycles(60);
    expect_event(cookie, "arm taken right after the core reset");
    check_credits();

    // AXI reset alone, in mid-traffic
    keepup    = 0;
    strict    = 0;
    wr(REG_COUNTER + 4 * CNT_ILLEGAL, 32'h0000_1234);
    sb.counter_written(CNT_ILLEGAL, 32'h0000_1234);
    auto_tick = 1;
    gen_on    = 1;
    wait_cycles(1000);
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          axi_lock();
          axi_read(REG_STATUS, rdata, resp, done);
          axi_busy = 0;
        end
        begin
          repeat (urange(0, 3)) axi_drive_point();
          axi_reset(urange(4, 8));
        end
      join
      expect_reg(REG_ID, 32'h5457_0001, "ID right after the AXI reset");
      wait_cycles(urange(100, 400));
    end
    read_counter(CNT_ILLEGAL, earlier);
    if (earlier != 32'h1234) fail($sformatf("CNT_ILLEGAL changed across the AXI reset: %08x", earlier));
    gen_on = 0;
    wait_commands();
    cancel_beyond(sb.now_ext + 700);
    auto_tick_stop = sb.last_due() + 1;
    while (sb.now_ext < auto_tick_stop) wait_cycles(200);
    auto_tick = 0;
    auto_tick_stop = 0;
    settle_and_check();

    // both resets at their minimum lengths from a busy state
    auto_tick = 1;
    gen_on    = 1;
    wait_cycles(urange(500, 1500));
    auto_tick = 0;
    gen_on    = 0;
    wait_until(last_planned_toggle + 3);
    fork
      core_reset(8);
      axi_reset(4);
    join
    link_checks_after_reset();
    expect_reg(REG_ID, 32'h5457_0001, "ID after both resets");
    read_now(now_value);
    check_next_due(4'b0000, 0, 0, 0, 0, "after both resets");
    check_counters(0);
    wait_cycles(40);
    check_credits();
    traffic_on_every_queue("after both resets");

    // resets in each cycle of a read and of a write
    for (int kind = 0; kind < 4; kind++) begin
      bit write = kind[0];
      bit core  = kind[1];
      for (int k = 0; k < 8; k++) begin
        read_counter(CNT_CASCADED, earlier);
        transfer_under_reset(write, core, k, write ? (REG_COUNTER + 4 * CNT_CASCADED) : REG_ID, 32'h0000_5A5A,
                             done, resp, rdata, taken);
        wait_cycles(20);
        if (core && !done)
          fail($sformatf("transfer did not complete across a core reset started %0d cycles into it", k));
        if (core && done && resp != RESP_OKAY && !(resp == RESP_SLVERR && rdata == 0))
          fail($sformatf("transfer across a core reset answered %b with %08x", resp, rdata));
        if (core && done && !write && resp == RESP_OKAY && rdata != 32'h5457_0001)
          fail($sformatf("read across a core reset answered OKAY with %08x", rdata));
        read_counter(CNT_CASCADED, value);
        if (write) begin
          if (core) begin
            if (taken > core_release_cycle && value != 32'h5A5A)
              fail($sformatf("write taken after the core reset lost: %08x", value));
            if (taken >= 0 && taken <= core_reset_cycle && value != 0)
              fail($sformatf("core reset left CNT_CASCADED at %08x", value));
          end else if (value != earlier && value != 32'h5A5A)
            fail($sformatf("AXI reset left CNT_CASCADED at %08x", value));
        end
        sb.counter_written(CNT_CASCADED, value);
        expect_reg(REG_ID, 32'h5457_0001, "ID after a reset within a transfer");
      end
    end
    check_counters(1);
  endtask

  // =========================================================================
  // Run edges
  // =========================================================================

  task automatic test_edges();
    bit [31:0] value, cookie;
    bit [31:0] seq_cookies[$];
    bit [1:0]  resp;
    bit        done;
    longint    start, i0, i1, fin, now_value, position;
    bit [11:0] unused[$];
    bit        lag_seen;

    keepup = 1;
    strict = 1;
    deadline = 100;

    // register map
    expect_reg(REG_ID, 32'h5457_0001, "ID");
    wr(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'h5457_0001, "ID after a write");
    expect_reg(REG_STATUS, 32'h0000_000C, "STATUS when idle");
    expect_reg(REG_ERROR, 32'h0, "ERROR after reset");
    expect_reg(REG_CONFIG, 32'h0, "CONFIG after reset");
    unused = '{12'h028, 12'h02C, 12'h03C, 12'h070, 12'h07C, 12'h0C0, 12'h100, 12'h400, 12'hFFC};
    foreach (unused[i]) begin
      rd(unused[i], value, RESP_SLVERR);
      if (value != 0) fail($sformatf("unused offset %03x reads %08x", unused[i], value));
      wr(unused[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    wr(REG_STATUS, 32'hFFFF_FFFF);
    wr(REG_POSITION, 32'h1234_5678);
    wr(REG_NEXT_DUE, 32'hFFFF_FFFF);
    wr(REG_CREDIT + 4 * 3, 32'h0000_0011);
    expect_reg(REG_STATUS, 32'h0000_000C, "STATUS after a write");
    expect_reg(REG_POSITION, 32'h0, "POSITION after a write");
    wr(REG_CONFIG, 32'hFFFF_FFFC);
    expect_reg(REG_CONFIG, 32'h0, "CONFIG unused bits");
    wr(REG_ERROR, 32'hFFFF_FFFF);
    expect_reg(REG_ERROR, 32'h0, "ERROR after clearing nothing");
    wr(REG_COUNTER + 4 * CNT_REARM, 32'h1122_3344);
    wr(REG_COUNTER + 4 * CNT_REARM, 32'hAABB_CCDD, 4'b0101);
    expect_reg(REG_COUNTER + 4 * CNT_REARM, 32'h11BB_33DD, "CNT_REARM after a write with WSTRB 0101");
    wr(REG_COUNTER + 4 * CNT_REARM, 32'hFFFF_FFFF, 4'b0000);
    expect_reg(REG_COUNTER + 4 * CNT_REARM, 32'h11BB_33DD, "CNT_REARM after a write with no strobe");
    wr(REG_COUNTER + 4 * CNT_REARM, 32'h0);
    check_credits();
    check_counters(1);

    // every counter while idle: patterns read back exactly, WSTRB honoured on
    // each byte, and counting goes on from the value written last
    for (int i = 0; i < COUNTERS; i++) begin
      bit [11:0] addr = REG_COUNTER + 12'(4 * i);
      bit [31:0] pats[$];
      bit [31:0] first, second, want;
      bit [3:0]  strb;
      pats = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, rand32(), rand32()};
      foreach (pats[k]) begin
        wr(addr, pats[k]);
        expect_reg(addr, pats[k], $sformatf("%s after writing %08x while idle", counter_name(i), pats[k]));
      end
      for (int k = 0; k < 3; k++) begin
        first  = rand32();
        second = rand32();
        strb   = (k == 0) ? 4'b1010 : 4'(urange(1, 14));
        wr(addr, first);
        wr(addr, second, strb);
        want = first;
        for (int b = 0; b < 4; b++) if (strb[b]) want[8*b +: 8] = second[8*b +: 8];
        expect_reg(addr, want, $sformatf("%s after %08x, then %08x with WSTRB %04b", counter_name(i), first, second, strb));
      end
      want = rand32() & 32'h3FFF_FFFF;
      wr(addr, want);
      expect_reg(addr, want, $sformatf("%s after writing %08x while idle", counter_name(i), want));
      sb.counter_written(i, want);
    end

    // CONFIG and NOW with partial strobes
    wr(REG_CONFIG, 32'h0000_0003, 4'b1110);
    expect_reg(REG_CONFIG, 32'h0, "CONFIG after a write without its byte 0");
    wr(REG_CONFIG, 32'h0000_0002, 4'b0001);
    expect_reg(REG_CONFIG, 32'h2, "CONFIG after a write of byte 0 alone");
    wr(REG_CONFIG, 32'hFFFF_FF00);
    expect_reg(REG_CONFIG, 32'h0, "CONFIG after clearing it");
    begin
      bit [31:0] now_before, data, want;
      wait_until(last_planned_toggle + 12);
      now_before = sb.now_ext[31:0];
      data   = 32'h0012_5A00 | 32'(urange(0, 255));
      want   = now_before;
      want[23:16] = data[23:16];
      want[7:0]   = data[7:0];
      wr(REG_NOW, data, 4'b0101);
      wait_cycles(4);
      sb.restart(EPOCH + want);
      p_known = EPOCH + want;
      now_inc_hist.delete();
      recent_arms.delete();
      expect_reg(REG_NOW, want, $sformatf("NOW after writing %08x with WSTRB 0101 over %08x", data, now_before));
      expect_reg(REG_POSITION, want, $sformatf("POSITION after writing NOW %08x with WSTRB 0101 over %08x", data, now_before));
      set_now(now_before);
    end
    check_counters(1);

    // a write and a read offered together: the write goes first
    axi_lock();
    axi_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr  = REG_COUNTER + 4 * CNT_ILLEGAL;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0000_0077;
    axi_wstrb   = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr  = REG_COUNTER + 4 * CNT_ILLEGAL;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    start = cycle;
    value = 0;
    begin
      bit write_taken = 0, read_taken = 0, b_seen = 0, r_seen = 0;
      while (!(b_seen && r_seen) && cycle < start + 200) begin
        axi_sample_point();
        if (axi_arready === 1'b1 && axi_awready === 1'b1 && !write_taken) fail("read taken together with a write");
        if (axi_arready === 1'b1 && !write_taken) fail("read taken before the write offered with it");
        if (axi_awready === 1'b1 && axi_wready === 1'b1) write_taken = 1;
        if (axi_arready === 1'b1 && write_taken) read_taken = 1;
        if (axi_bvalid === 1'b1) b_seen = 1;
        if (axi_rvalid === 1'b1) begin
          r_seen = 1;
          value = axi_rdata;
        end
        axi_drive_point();
        if (write_taken) begin
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
        end
        if (read_taken) axi_arvalid = 1'b0;
        if (b_seen) axi_bready = 1'b0;
        if (r_seen) axi_rready = 1'b0;
      end
      if (!(b_seen && r_seen)) fail("write and read offered together did not both complete");
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_busy    = 0;
    if (value != 32'h77) fail($sformatf("read after the write it was offered with saw %08x", value));
    sb.counter_written(CNT_ILLEGAL, 32'h77);

    // delays 0 and 1
    seq_cookies.push_back(push_arm(10, 32'd0, 1));
    seq_cookies.push_back(push_arm(11, 32'd1, 2));
    wait_commands();
    ticks(1, 16);
    wait_cycles(40);
    foreach (seq_cookies[i]) expect_event(seq_cookies[i], "delay 0 or 1");
    seq_cookies.delete();

    // commands on one timer in neighbouring cycles
    for (int gap = 0; gap < 5; gap++) begin
      int id = 20 + gap * 8;
      start = cycle + 10;
      cookie = push_arm(id, 32'd30, 1, start);
      push_cancel(id, start + gap);
      expect_after_run(cookie, 0);
      void'(push_arm(id + 1, 32'd30, 2, start + 10));
      push_cancel(id + 1, start + 10 + gap);
      cookie = push_arm(id + 1, 32'd31, 3, start + 10 + 2 * gap);
      expect_after_run(cookie, 1);
      void'(push_arm(id + 2, 32'd30, 4, start + 30));
      cookie = push_arm(id + 2, 32'd32, 5, start + 30 + gap);
      expect_after_run(cookie, 1);
      push_cancel(id + 3, start + 40);
      cookie = push_arm(id + 3, 32'd33, 6, start + 40 + gap);
      expect_after_run(cookie, 1);
      void'(push_arm(id + 4, 32'd30, 7, start + 50));
      void'(push_arm(id + 4, 32'd34, 8, start + 50 + gap));
      push_cancel(id + 4, start + 50 + 2 * gap);
      void'(push_arm(id + 5, 32'd30, 9, start + 60));
      push_cancel(id + 5, start + 60 + gap);
      push_cancel(id + 5, start + 60 + 2 * gap);
      wait_commands();
    end

    // commands queued right behind a re-arm, in consecutive cycles: on the
    // re-armed timer (re-arm, cancel, arm) and on others (idle and linked)
    for (int gap = 0; gap < 3; gap++) begin
      int id = 80 + gap * 8;
      void'(push_arm(id + 1, 32'd200, 2));
      void'(push_arm(id + 5, 32'd200, 2));
      wait_commands();
      wait_cycles(10);
      start = cycle + 4;
      void'(push_arm(id, 32'd200, 1, start));
      cookie = push_arm(id, 32'd30, 3, start + gap);
      expect_after_run(cookie, 0);
      push_cancel(id + 2, start);
      push_cancel(id, start);
      void'(push_arm(id + 3, 32'd31, 4, start));
      cookie = push_arm(id, 32'd32, 5, start);
      expect_after_run(cookie, 1);
      push_cancel(id + 4, start);
      push_cancel(id + 1, start);
      cookie = push_arm(id + 1, 32'd33, 6, start);
      expect_after_run(cookie, 1);
      cookie = push_arm(id + 5, 32'd34, 7, start);
      expect_after_run(cookie, 0);
      push_cancel(id + 6, start);
      cookie = push_arm(id + 5, 32'd35, 8, start);
      expect_after_run(cookie, 1);
      push_cancel(id + 3, start);
      wait_commands();
    end

    // illegal opcodes, also on armed timers, and cancels of idle timers
    for (int i = 0; i < 10; i++) push_illegal(20 + 8 + i % 5, i[0] ? OP_ILLEGAL3 : OP_ILLEGAL0);
    for (int i = 0; i < 10; i++) push_cancel(3000 + i);
    wait_commands();
    ticks(36, 10);
    wait_cycles(60);
    check_after_run();
    drain(2000);
    check_counters(1);

    // lazy cancel: linked until the due tick, then dropped once
    begin
      longint    cancel0, idle0, rearm0, dropped0, cancel1, idle1, rearm1, dropped1;
      bit [31:0] rearmed, fresh;
      read_counter(CNT_CANCEL, cancel0);
      read_counter(CNT_CANCEL_IDLE, idle0);
      read_counter(CNT_REARM, rearm0);
      read_counter(CNT_DROPPED, dropped0);
      for (int i = 0; i < 3; i++) void'(push_arm(60 + i, 32'd40, 1 + i));
      wait_commands();
      for (int i = 0; i < 3; i++) push_cancel(60 + i);
      wait_commands();
      wait_cycles(20);
      push_cancel(60);
      rearmed = push_arm(61, 32'd60, 4);
      wait_commands();
      wait_cycles(40);
      read_counter(CNT_CANCEL, cancel1);
      read_counter(CNT_CANCEL_IDLE, idle1);
      read_counter(CNT_REARM, rearm1);
      read_counter(CNT_DROPPED, dropped1);
      if (cancel1 - cancel0 != 4 || idle1 != idle0 || rearm1 - rearm0 != 1 || dropped1 != dropped0)
        fail($sformatf("lazy cancel before the due tick: CNT_CANCEL +%0d CNT_CANCEL_IDLE +%0d CNT_REARM +%0d CNT_DROPPED +%0d, expected +4 +0 +1 +0",
                       cancel1 - cancel0, idle1 - idle0, rearm1 - rearm0, dropped1 - dropped0));

      ticks(41, 10);
      wait_cycles(2 * deadline);
      read_counter(CNT_DROPPED, dropped1);
      if (dropped1 - dropped0 != 2 && dropped1 - dropped0 != 3)
        fail($sformatf("lazy cancel after the due tick: CNT_DROPPED +%0d, expected +2 (timers 60 and 62) or +3 with the re-armed 61",
                       dropped1 - dropped0));
      push_cancel(62);
      fresh = push_arm(60, 32'd5, 5);
      wait_commands();
      wait_cycles(20);
      read_counter(CNT_CANCEL_IDLE, idle1);
      read_counter(CNT_REARM, rearm1);
      if (idle1 - idle0 != 1 || rearm1 - rearm0 != 1)
        fail($sformatf("commands on dropped timers: CNT_CANCEL_IDLE +%0d CNT_REARM +%0d, expected +1 +1",
                       idle1 - idle0, rearm1 - rearm0));
      ticks(22, 10);
      wait_cycles(60);
      expect_event(rearmed, "re-arm of a cancelled timer");
      expect_event(fresh, "arm of a dropped timer");
      drain(2000);
      check_counters(1);
    end

    // a cancelled level-1 timer stays linked across its rollover
    begin
      longint roll, due, dropped0, dropped1, cascaded0, cascaded1, cancel0, cancel1, idle0, idle1;
      roll = (sb.now_ext / 256 + 2) * 256;
      due  = roll + 100;
      void'(push_arm(64, 32'(due - sb.now_ext), 6));
      wait_commands();
      push_cancel(64);
      wait_commands();
      read_counter(CNT_DROPPED, dropped0);
      read_counter(CNT_CASCADED, cascaded0);
      read_counter(CNT_CANCEL, cancel0);
      read_counter(CNT_CANCEL_IDLE, idle0);
      tick_to(roll + 2, 8);
      wait_cycles(2 * deadline);
      read_counter(CNT_DROPPED, dropped1);
      read_counter(CNT_CASCADED, cascaded1);
      $display("edges: cancelled level-1 timer due at %08x, past the rollover at %08x: CNT_DROPPED +%0d, CNT_CASCADED +%0d",
               due[31:0], roll[31:0], dropped1 - dropped0, cascaded1 - cascaded0);
      if (dropped1 != dropped0)
        fail($sformatf("cancelled timer 64 dropped at the level-1 rollover %08x, before its due tick %08x",
                       roll[31:0], due[31:0]));
      push_cancel(64);
      wait_commands();
      wait_cycles(20);
      read_counter(CNT_CANCEL, cancel1);
      read_counter(CNT_CANCEL_IDLE, idle1);
      // Once reported, the model takes the block's counts, so that the
      // later checks do not repeat the same offset
      if (cancel1 - cancel0 != 1 || idle1 != idle0) begin
        fail($sformatf("second cancel of timer 64 between its rollover and due tick: CNT_CANCEL +%0d CNT_CANCEL_IDLE +%0d, expected +1 +0",
                       cancel1 - cancel0, idle1 - idle0));
        sb.counter_written(CNT_CANCEL, cancel1);
        sb.counter_written(CNT_CANCEL_IDLE, idle1);
      end
      wait_cycles(300);
      tick_to(due + 1, 8);
      wait_cycles(2 * deadline);
      drain(2000);
      check_counters(1);
    end

    // delays at and above 0xFFFE0000
    begin
      bit [31:0] big[$] = '{32'hFFFE_0000, 32'hFFFE_0001, 32'hFFFF_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
      foreach (big[i]) void'(push_arm(50 + i, big[i], i));
      wait_commands();
      check_counters(0);
      cancel_beyond(sb.now_ext);
      drain(1000);
    end

    // tick wrap at 2^32
    set_now(32'hFFFF_FE00);
    begin
      bit [31:0] spans[$] = '{32'd1, 32'd100, 32'h1FF, 32'h200, 32'h201, 32'h2FF, 32'h300, 32'h1000, 32'h0E00};
      foreach (spans[i]) void'(push_arm(100 + i, spans[i], i));
    end
    wait_commands();
    tick_to(sb.now_ext + 32'h1008, 8);
    drain(2000);
    read_now(now_value);
    read_position(position);
    if (position != now_value) fail("POSITION differs from NOW after the wrap");

    // lagging wheel catching up
    keepup = 0;
    strict = 0;
    for (int i = 0; i < 800; i++) void'(push_arm(200 + i, 32'd20, i % 16));
    wait_commands();
    tick_to(sb.now_ext + 19, 16);
    lag_seen = 0;
    fork
      ticks(100, 8);
      for (int i = 0; i < 8; i++) begin
        rd(REG_STATUS, value);
        if (value[1]) lag_seen = 1;
      end
    join
    if (!lag_seen) $display("edges: note, STATUS.LAGGING not seen during a burst of 800 timers");
    drain(6000);
    wait_cycles(100);
    read_now(now_value);
    read_position(position);
    if (position != now_value) fail("POSITION still behind NOW after the catch-up");
    rd(REG_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS reads %08x after the catch-up", value));
    keepup = 1;
    strict = 1;

    // AXI write against counter updates
    for (int i = 0; i < 400; i++) push_illegal(i, i[0] ? OP_ILLEGAL0 : OP_ILLEGAL3);
    wait_cycles(100);
    i0 = sb.cnt_lo[CNT_ILLEGAL];
    wr(REG_COUNTER + 4 * CNT_ILLEGAL, 32'h0010_0000);
    i1 = sb.cnt_lo[CNT_ILLEGAL];
    wait_commands();
    fin = sb.cnt_lo[CNT_ILLEGAL];
    rd(REG_COUNTER + 4 * CNT_ILLEGAL, value);
    if (longint'(value) - 32'h0010_0000 < fin - i1 || longint'(value) - 32'h0010_0000 > fin - i0)
      fail($sformatf("CNT_ILLEGAL after a write during updates reads %08x, expected 0x100000 + %0d to %0d",
                     value, fin - i1, fin - i0));
    sb.counter_written(CNT_ILLEGAL, value);

    // credit overflow
    crd_overflow_seen = 1;
    crd_extra[5] = 300;
    wait_cycles(320);
    expect_reg(REG_CREDIT + 4 * 5, 32'd255, "CREDIT[5] after too many credits");
    expect_reg(REG_ERROR, 32'h4, "ERROR after a credit overflow");
    wr(REG_ERROR, 32'h4);
    expect_reg(REG_ERROR, 32'h0, "ERROR after clearing the overflow");
    crd_extra[5] = 100;
    wait_cycles(20);
    wr(REG_ERROR, 32'h4);
    expect_reg(REG_ERROR, 32'h4, "ERROR cleared while credits keep overflowing");
    wait_cycles(120);
    wr(REG_ERROR, 32'h4);
    @(negedge clk);
    crd_link_drv = 1'b0;
    wait_cycles(12);
    scheduler_clear();
    crd_link_drv = 1'b1;
    crd_overflow_seen = 0;
    wait_cycles(60);
    check_credits();

    // parity injection
    parity_case(1, 60, 0);
    parity_case(2, 61, 0);
    parity_case(3, 62, 0);
    parity_case(1, 63, 1);
    expect_reg(REG_ERROR, 32'h3, "ERROR after the parity cases");
    wr(REG_ERROR, 32'h3);
    expect_reg(REG_ERROR, 32'h0, "ERROR after clearing the parity bits");
    settle_and_check();
  endtask

  // Expectations checked once the sequences have run
  bit [31:0] after_cookies[$];
  bit        after_want[$];

  function automatic void expect_after_run(bit [31:0] cookie, bit want);
    after_cookies.push_back(cookie);
    after_want.push_back(want);
  endfunction

  function automatic void check_after_run();
    foreach (after_cookies[i]) begin
      if (after_want[i]) expect_event(after_cookies[i], "command sequence on one timer");
      else expect_no_event(after_cookies[i], "command sequence on one timer");
    end
    after_cookies.delete();
    after_want.delete();
  endfunction

  // One injected parity error: the event still carries the stored word
  task automatic parity_case(bit [1:0] inject, int id, bit by_unlink);
    bit [31:0] cookie, value;
    longint    earlier, later;
    read_counter(CNT_PARITY, earlier);
    wr(REG_CONFIG, 32'(inject));
    expect_reg(REG_CONFIG, 32'(inject), "CONFIG before the arm");
    if (by_unlink) begin
      void'(push_arm(id, 32'd500, 9));
      wait_commands();
      wait_cycles(20);
      cookie = push_arm(id, 32'd20, 10);
    end else
      cookie = push_arm(id, 32'd20, 9);
    wait_commands();
    wait_cycles(20);
    expect_reg(REG_CONFIG, 32'h0, "CONFIG once the injection was used");
    ticks(21, 10);
    wait_cycles(60);
    expect_event(cookie, "parity injection");
    read_counter(CNT_PARITY, later);
    if (later - earlier < 1 || later - earlier > 4)
      fail($sformatf("CNT_PARITY went from %0d to %0d for injection %0d", earlier, later, inject));
    rd(REG_ERROR, value);
    if ((value[1:0] & inject) != inject && !(by_unlink && value[0]))
      fail($sformatf("ERROR reads %08x after injection %0d", value, inject));
    sb.counter_written(CNT_PARITY, later);
  endtask

  // =========================================================================
  // Run review2
  // =========================================================================

  task automatic test_review2();
    longint    worst, t, s, r, position, now_value, deferred, deferred_base, sent_base;
    longint    released_cycle, released_now, starve_start;
    int        short_late;
    bit [31:0] cookie;
    bit [31:0] probes[$];
    bit [31:0] waiting_rearms[$];
    int        long_pass;

    // 1: re-arms far down a due list while it is walked
    rearm_during_walk(300, 100, 30, 60, 8, 2, worst);
    $display("review2: commands behind re-arms waited at most %0d cycles", worst);
    check_counters(1);

    // 1b: re-arms a few timers ahead of the last event, so that the mover
    // reaches some of them while their re-arm waits for its pause: then the
    // old event leaves and CNT_REARM must not count the arm
    rearm_during_walk(300, 100, 8, 10, 12, 0, worst);
    rearm_during_walk(300, 100, 12, 14, 12, 0, worst);
    rearm_during_walk(300, 100, 16, 18, 12, 0, worst);
    rearm_during_walk(300, 100, 20, 24, 12, 0, worst);
    check_counters(1);

    // 2: one queue without credits while 500 of its timers fall due
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = (q == 0) ? 8 : 32;
    scheduler_reset(12);
    wait_cycles(60);
    read_counter(CNT_DEFERRED, deferred_base);
    sent_base = sb.events_seen_queue[0];
    starve_start = cycle;
    sched_hold[0] = 1;
    keepup = 1;
    for (int j = 0; j < 10; j++) begin
      strict = 0;
      for (int i = 0; i < 50; i++) void'(push_arm(j * 50 + i, 32'(20 + j), 0));
      strict = 1;
      deadline = 250;
      for (int q = 1; q < QUEUES; q++) void'(push_arm(1000 + j * 16 + q, 32'(20 + j), q));
    end
    wait_commands();
    for (int j = 0; j < 40; j++) begin
      if (j == 33) begin
        // re-arms of due timers of the starved queue, most of them waiting in
        // its waiting list, the head among them
        rearm_track_start();
        for (int i = 0; i < 500; i++) begin
          tw_arming a = sb.current[i];
          if (a != null && a.queue == 0 && a.state == ARM_PENDING && a.due_max <= sb.now_ext && (i % 7 == 0 || i >= 440))
            waiting_rearms.push_back(push_arm(i, 32'(3 + i % 5), 1 + i % 15));
        end
        wait_commands();
      end
      ticks(1, 300);
      wait_cycles(250);
      read_now(now_value);
      read_position(position);
      if (position != now_value)
        fail($sformatf("review2: POSITION %08x behind NOW %08x while queue 0 had no credits",
                       position[31:0], now_value[31:0]));
    end
    if (sb.events_seen_queue[0] - sent_base > 8)
      fail($sformatf("review2: %0d events of queue 0 with 8 credits", sb.events_seen_queue[0] - sent_base));
    released_cycle = cycle;
    released_now   = sb.now_ext;
    sched_hold[0] = 0;
    drain(20000);
    foreach (waiting_rearms[i]) expect_event(waiting_rearms[i], "review2: re-arm of a waiting timer");
    if (waiting_rearms.size() < 40)
      fail($sformatf("review2: bench re-armed only %0d waiting timers", waiting_rearms.size()));
    rearm_track_check("review2 waiting lists");
    // Timers staged after the credits came back count their wait in late
    short_late = 0;
    foreach (sb.by_cookie[c]) begin
      tw_arming a = sb.by_cookie[c];
      if (a.queue == 0 && a.id < 500 && a.state == ARM_SEEN && a.seen_cycle > released_cycle &&
          a.accept_cycle > starve_start && a.seen_late < ((released_now - a.due_min > 255) ? 255 : released_now - a.due_min))
        short_late++;
    end
    if (short_late > STAGE_DEPTH)
      fail($sformatf("review2: %0d deferred events of queue 0 carry a late below their wait", short_late));
    read_counter(CNT_DEFERRED, deferred);
    $display("review2: %0d timers of the starved queue deferred", deferred - deferred_base);
    if (deferred - deferred_base < 500 - 8 - STAGE_DEPTH)
      fail($sformatf("review2: CNT_DEFERRED rose by %0d, expected at least %0d", deferred - deferred_base, 500 - 8 - STAGE_DEPTH));
    sb.counter_written(CNT_DEFERRED, deferred);
    sched_cap[0] = 32;
    scheduler_reset(12);
    wait_cycles(60);
    check_counters(1);
    check_credits();

    // 4: delay 0 and 1 taken in every cycle around a synchronized tick
    keepup = 1;
    strict = 1;
    deadline = 64;
    for (int o = -12; o <= 12; o++) begin
      t = plan_tick(cycle + 30);
      s = t + 2;
      cookie = push_arm(1500 + o + 12, 32'(o & 1), o + 12 & 15, s + o);
      probes.push_back(cookie);
      wait_commands();
      wait_until(s + 20);
      void'(plan_tick(cycle + 2));
      wait_cycles(60);
    end
    foreach (probes[i]) expect_event(probes[i], "delay 0 or 1 around a tick");
    probes.delete();

    // 4b: the same arms, each followed by a cancel of another, linked timer
    // 0 to 7 cycles later: the cancel stops nothing of the arm, also when it
    // completes while the arm, found due at placement, goes to expiry
    for (int g = 0; g < 8; g++) begin
      for (int o = -10; o <= 6; o++) begin
        int n     = g * 17 + o + 10;
        int id    = 2048 + (n / 64) * 128 + n % 64;
        int other = id ^ 64;
        void'(push_arm(other, 32'd4000, 2));
        wait_commands();
        t = plan_tick(cycle + 30);
        s = t + 2;
        cookie = push_arm(id, 32'(o & 1), (o + 10) & 15, s + o);
        probes.push_back(cookie);
        push_cancel(other, s + o + g);
        wait_commands();
        wait_until(s + 20);
        void'(plan_tick(cycle + 2));
        wait_cycles(60);
      end
    end
    foreach (probes[i]) expect_event(probes[i], "delay 0 or 1 around a tick, then a cancel of another timer");
    probes.delete();

    // 5: P = now = 0xFE80 and 0xFF80 with delay 0xFFFFFF
    for (int k = 0; k < 2; k++) begin
      core_reset(10);
      wait_cycles(20);
      set_now(k ? 32'h0000_FF80 : 32'h0000_FE80);
      cookie = push_arm(9, 32'h00FF_FFFF, 4);
      wait_commands();
      wait_cycles(20);
      check_next_due(4'b1000, 0, 0, 0, 8'h01, k ? "P=0xFF80 delay 0xFFFFFF" : "P=0xFE80 delay 0xFFFFFF");
      tick_to(EPOCH + 32'h0001_0210, 8);
      expect_no_event(cookie, "delay 0xFFFFFF");
      check_next_due(4'b1000, 0, 0, 0, 8'h01, "delay 0xFFFFFF after level-1 and level-2 rollovers");
    end
    core_reset(10);
    wait_cycles(20);

    // 6: scheduler reset alone, in each cycle of an exchange
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = 3;
    scheduler_clear();
    scheduler_reset(12);
    wait_cycles(40);
    keepup = 1;
    strict = 0;
    drain_min = 3;
    drain_max = 7;
    for (int k = 0; k < 10; k++) begin
      for (int i = 0; i < 48; i++) void'(push_arm(100 + i, 32'd5, i % 16));
      wait_commands();
      tick_to(sb.now_ext + 4, 10);
      s = plan_tick(cycle + 2) + 2;
      wait_until(s);
      while (last_event_cycle <= s && cycle < s + 200) @(negedge clk);
      wait_cycles(k);
      scheduler_reset(urange(4, 20));
      drain(4000);
      wait_cycles(40);
      check_credits();
    end
    check_counters(1);
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = 32;
    scheduler_reset(12);
    wait_cycles(60);

    // 3: level-2 and level-1 slots rolling over together at 0x20000
    if (!$value$plusargs("long=%d", long_pass)) long_pass = 0;
    set_now(32'h0001_FE00);
    keepup = 1;
    strict = 0;
    for (int i = 0; i < 300; i++) void'(push_arm(i, 32'(EPOCH + 32'h0002_FE00 + (i * 7) % 512 - sb.now_ext), i % 16));
    for (int i = 0; i < 200; i++) void'(push_arm(300 + i, 32'(EPOCH + 32'h0002_0000 + i % 256 - sb.now_ext), i % 16));
    begin
      bit [31:0] rounding[$] = '{32'h0000_FFFF, 32'h0001_0000, 32'h0001_0001, 32'h0001_00FF,
                                 32'h0001_0100, 32'h0001_0101, 32'h0001_01FF, 32'h0001_0200};
      foreach (rounding[i]) probes.push_back(push_arm(500 + i, rounding[i], i));
    end
    wait_commands();
    tick_to(EPOCH + 32'h0001_FFFF, 8);
    t = plan_tick(cycle + 30);
    s = t + 2;
    for (int o = -10; o <= 30; o++) probes.push_back(push_arm(600 + o + 10, 32'h0000_FFFF, (o + 10) % 16, s + o));
    for (int o = -4; o <= 8; o += 4) begin
      probes.push_back(push_arm(700 + o + 4, 32'h0001_0000, 3, s + o + 1));
      probes.push_back(push_arm(720 + o + 4, 32'h0000_FFFE, 4, s + o + 2));
    end
    wait_commands();
    if (long_pass != 0) begin
      tick_to(EPOCH + 32'h0003_0101, 8);
      drain(10000);
      foreach (probes[i]) expect_event(probes[i], "arm around the rollover at 0x20000");
    end else begin
      tick_to(EPOCH + 32'h0002_1000, 8);
      drain(10000);
      cancel_beyond(sb.now_ext);
      drain(2000);
    end
    check_counters(1);

    // 7: credits back as a walk ends, arms due as they are placed
    credits_at_walk_end(0);

    // 8: the same after a core reset, arms placed ahead of their tick
    credits_at_walk_end(1);

    // 9: the rounds of 7 after a core reset with one credit a round, each
    // followed by timers of another queue that have deadlines
    credits_at_walk_end(0, 1);
  endtask

  // =========================================================================
  // Credits back to a starved queue as a walk ends (review2)
  // =========================================================================

  // Queue 0 holds a waiting list and no credits. Each round walks a short
  // bank-0 list whose last two timers are of queue 0, while deferrals to
  // queue 2 and bank-0 arms load the link bank. Two credits of queue 0 then
  // come back, one or two cycles apart, at an offset that sweeps the end of
  // the walk. The first lets the older of the two timers be staged and the
  // second lets a drain of the waiting list stage its head, so a drain that
  // starts while the younger timer is still being deferred must keep it.
  // Unsettled, the bank-0 arms are still being placed at their tick. Some are
  // then deferred onto queue 0 in the cycle that the walker takes a drain of
  // its list, and a timer lost there shows only as a missing event. The
  // settled form starts from a core reset and places every arm before its tick.
  //
  // Single, the rounds start from a core reset and give queue 0 one credit
  // each, never a second. Each round then arms two timers of queue 3, which
  // has credits, due at the next tick, with a deadline of 250 cycles from its
  // synchronized tick, and waits 300 cycles. A queue without credits delays
  // only its own events (interface datasheet, section 4.1): a younger timer
  // of queue 0 left at the head of the expiry stage while a drain of its list
  // runs would wait there for the next credit of queue 0 and hold up the
  // walker, and shows as a missed deadline on queue 3.
  //
  // A round meets the race when the walker could take a drain of queue 0
  // while an entry of queue 0 waits in the expiry stage: one of its own, or
  // one whose deferral the offer holds back. The probes count such cycles,
  // and each case must meet the race in RACE_ROUNDS_MIN rounds. Unsettled,
  // the deferral meets it at offsets 13 to 17 and the walker's own entry at
  // 20 and 21, so the offset sweeps 12 to 23. The other forms meet it at 20
  // and 21 only, and sweep 18 to 23.
  task automatic credits_at_walk_end(bit settled, bit single = 0);
    int        base = 0;
    int        arm_base = 0;
    int        offset, arms, gap;
    int        met = 0;
    string     form = single ? "one credit a round" : settled ? "placed ahead of the tick" : "due as placed";
    int        case_number = single ? 9 : settled ? 8 : 7;
    int        first_offset = (settled || single) ? 18 : 12;
    int        offsets      = (settled || single) ? 6 : 12;
    bit [31:0] watched[$];
    bit [31:0] probes[$];

    if (settled || single) begin
      core_reset(10);
      wait_cycles(20);
    end
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = (q <= 2) ? 2 : 32;
    scheduler_reset(12);
    wait_cycles(60);
    keepup = 1;
    strict = 0;
    sched_hold[0] = 1;
    sched_hold[2] = 1;
    for (int i = 0; i < 30; i++) watched.push_back(push_arm(bank_timer(1, i), 32'd5, 0));
    for (int i = 0; i < 4; i++) void'(push_arm(bank_timer(1, 40 + i), 32'd5, 2));
    wait_commands();
    tick_to(sb.now_ext + 5, 8);
    wait_cycles(200);

    for (int r = 0; r < 96; r++) begin
      longint race_before  = tw_probe_pkg::race_cycles;
      longint defer_before = tw_probe_pkg::defer_race_cycles;
      offset = first_offset + r % offsets;
      arms   = 10 + 3 * ((r / offsets) % 4);
      gap    = 2 + r / 48;
      for (int i = 0; i < 2; i++) watched.push_back(push_arm(bank_timer(0, base + i), 32'd3, 0));
      for (int i = 2; i < 6; i++) void'(push_arm(bank_timer(0, base + i), 32'd3, 2));
      base += 6;
      wait_commands();
      if (settled) wait_cycles(40);
      tick_to(sb.now_ext + 2, 8);
      for (int i = 0; i < arms; i++) void'(push_arm(bank_timer(0, 600 + (arm_base + i) % 1400), 32'd3000, 1));
      arm_base += arms;
      void'(plan_tick(cycle + 2));
      wait_until(last_planned_toggle + 2 + offset);
      sched_hold[0] = 0;
      wait_cycles(1);
      sched_hold[0] = 1;
      if (!single) begin
        wait_cycles(gap - 1);
        sched_hold[0] = 0;
        wait_cycles(1);
        sched_hold[0] = 1;
      end
      wait_commands();
      wait_cycles(16);
      if (single) begin
        strict   = 1;
        deadline = 250;
        for (int i = 0; i < 2; i++) probes.push_back(push_arm(bank_timer(1, 100 + (2 * r + i) % 400), 32'd2, 3));
        strict = 0;
        wait_commands();
        tick_to(sb.now_ext + 2, 8);
        wait_cycles(300);
      end
      if (tw_probe_pkg::race_cycles > race_before || tw_probe_pkg::defer_race_cycles > defer_before) met++;
      if ($test$plusargs("race_trace"))
        $display("review2: round %0d offset %0d arms %0d gap %0d, race cycles %0d at a walker entry and %0d at a deferral",
                 r, offset, arms, gap, tw_probe_pkg::race_cycles - race_before, tw_probe_pkg::defer_race_cycles - defer_before);
    end
    if (probes_bound()) begin
      $display("FIGURE review2_case%0d_race_rounds %0d", case_number, met);
      if (met < RACE_ROUNDS_MIN)
        fail($sformatf("review2 case %0d: %0d of 96 rounds met the race, fewer than %0d", case_number, met, RACE_ROUNDS_MIN));
    end
    foreach (probes[i]) expect_event(probes[i], "review2: queue-3 timer after a round of one queue-0 credit");

    sched_hold[0] = 0;
    sched_hold[2] = 0;
    drain(20000);
    foreach (watched[i]) expect_event(watched[i], {"review2: queue-0 timer with credits back as a walk ended, arms ", form});
    cancel_beyond(sb.now_ext);
    drain(2000);
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = 32;
    scheduler_reset(12);
    wait_cycles(60);
    check_counters(1);
    check_credits();
  endtask

  // =========================================================================
  // Run random
  // =========================================================================

  function automatic bit [31:0] random_delay();
    int pick = urange(0, 99);
    bit [31:0] edges[$] = '{32'd255, 32'd256, 32'd65535, 32'd65536, 32'h00FF_FFFF, 32'h0100_0000, 32'hFFFE_0000};
    if (pick < 30) return urange(1, 255);
    if (pick < 50) return urange(256, 3000);
    if (pick < 55) return 0;
    if (pick < 60) return 1;
    if (pick < 70) return urange(65536, 70000);
    if (pick < 75) return urange(32'hFFFE_0000, 32'hFFFF_FFFF);
    if (pick < 85) return edges[urange(0, edges.size() - 1)];
    return urange(1, 20);
  endfunction

  task automatic test_random();
    int        pool[$];
    bit        taken[TIMERS];
    int        id, pick;
    bit        running;
    bit [31:0] value;
    longint    position;

    foreach (taken[i]) taken[i] = 0;
    while (pool.size() < 300) begin
      id = urange(0, TIMERS - 1);
      if (!taken[id]) begin
        taken[id] = 1;
        pool.push_back(id);
      end
    end
    for (int q = 0; q < QUEUES; q++) sched_cap[q] = urange(1, 16);
    scheduler_clear();
    scheduler_reset(12);
    wait_cycles(40);
    drain_min = urange(1, 4);
    drain_max = drain_min + urange(0, 20);
    keepup = 0;
    strict = 0;
    tick_spacing = 20;
    auto_tick = 1;
    running = 1;
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          id = pool[urange(0, pool.size() - 1)];
          pick = urange(0, 99);
          if (pick < 55) void'(push_arm(id, random_delay(), urange(0, 15)));
          else if (pick < 80) push_cancel(id);
          else if (pick < 85) push_illegal(id, chance(50) ? OP_ILLEGAL0 : OP_ILLEGAL3);
          if (cmd_q.size() > 4) wait_commands();
          if (chance(30)) wait_cycles(urange(1, 20));
          if (n % 200 == 0) tick_spacing = urange(8, 150);
        end
        wait_commands();
        running = 0;
      end
      while (running) begin
        int q = urange(0, 15);
        read_position(position);
        rd(REG_STATUS, value);
        rd(REG_NEXT_DUE + 12'(4 * urange(0, 3)), value);
        if (chance(20)) begin
          sched_hold[q] = 1;
          wait_cycles(urange(50, 400));
          sched_hold[q] = 0;
        end
        wait_cycles(urange(50, 300));
      end
    join
    for (int q = 0; q < QUEUES; q++) sched_hold[q] = 0;
    cancel_beyond(sb.now_ext + 3100);
    tick_spacing = 8;
    auto_tick_stop = sb.last_due() + 1;
    while (sb.now_ext < auto_tick_stop) wait_cycles(200);
    auto_tick = 0;
    auto_tick_stop = 0;
    settle_and_check(40000);
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  // One process per run, so that each compiles on its own
  bit run_ready = 1'b0;
  bit run_known = 1'b0;

  initial begin : main
    run_ready = 0;
    #2;
    start_run();
    run_known = 0;
    run_ready = 1;
    wait_cycles(2);
    if (!run_known) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin : run_workload
    wait (run_ready);
    if (test_name == "workload") begin
      run_known = 1;
      test_workload();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r1
    wait (run_ready);
    if (test_name == "r1") begin
      run_known = 1;
      test_r1();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r2
    wait (run_ready);
    if (test_name == "r2") begin
      run_known = 1;
      test_r2();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r3
    wait (run_ready);
    if (test_name == "r3") begin
      run_known = 1;
      test_r3();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r4
    wait (run_ready);
    if (test_name == "r4") begin
      run_known = 1;
      test_r4();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r5
    wait (run_ready);
    if (test_name == "r5") begin
      run_known = 1;
      test_r5();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r6
    wait (run_ready);
    if (test_name == "r6") begin
      run_known = 1;
      test_r6();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_r7
    wait (run_ready);
    if (test_name == "r7") begin
      run_known = 1;
      test_r7();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_resets
    wait (run_ready);
    if (test_name == "resets") begin
      run_known = 1;
      test_resets();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_edges
    wait (run_ready);
    if (test_name == "edges") begin
      run_known = 1;
      test_edges();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_review2
    wait (run_ready);
    if (test_name == "review2") begin
      run_known = 1;
      test_review2();
      wait_cycles(20);
      finish_run();
    end
  end

  initial begin : run_random
    wait (run_ready);
    if (test_name == "random") begin
      run_known = 1;
      test_random();
      wait_cycles(20);
      finish_run();
    end
  end

endmodule
