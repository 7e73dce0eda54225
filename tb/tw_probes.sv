// ===========================================================================
// tw_probes.sv  Internal checks of the RTL, bound into its modules
// ===========================================================================

// ===========================================================================
// Probe: level-3 rounding in the cascade
// ===========================================================================

// A level-3 node is due on a multiple of 65,536, so the cascade's rounding to
// 65,536 must add nothing to it. The check sits at the transfer into the sum
// stage, where the rounding is applied, and carries the node's level along.
module tw_cascade_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        load,
  input logic [3:0]  load_mask,
  input logic        s0_valid,
  input logic [1:0]  s0_level,
  input logic        s1_free,
  input logic        s1_valid,
  input logic        s2_free,
  input logic [31:0] s1_due
);
  logic [1:0] s1_level;

  initial tw_probe_pkg::cascade_bound = 1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (load && load_mask[3]) tw_probe_pkg::level3_lists++;
      if (s1_valid && s2_free && s1_level == 2'd3) begin
        tw_probe_pkg::level3_checked++;
        if (s1_due[15:0] != 16'd0)
          tw_probe_pkg::report($sformatf("cascade rounds a level-3 node due at %08x", s1_due));
      end
    end
    if (s0_valid && s1_free) s1_level <= s0_level;
  end
endmodule

// ===========================================================================
// Probe: posted link and context writes of the bank arbiter
// ===========================================================================

// Every pair a source posts must reach the bank queues as posted, and the
// holding registers go oldest first. The age is counted here from the push,
// and a move is wrong only when another source has waited two or more cycles
// longer and the mover has waited under six, so that the arbiter's age
// saturating at 7 and its one-cycle step from the second pair never trip it.
module tw_arbiter_probe
  import tw_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  push_any,
  input logic [2:0]  wr_en0,
  input logic [11:0] wr_id0 [3],
  input link_word_t  wr_word0 [3],
  input logic [2:0]  wr_en1,
  input logic [11:0] wr_id1 [3],
  input link_word_t  wr_word1 [3],
  input logic [2:0]  moving,
  input logic [2:0]  hold_valid,
  input logic [2:0]  hold_en0,
  input logic [11:0] hold_id0 [3],
  input link_word_t  hold_word0 [3],
  input logic [2:0]  hold_en1,
  input logic [11:0] hold_id1 [3],
  input link_word_t  hold_word1 [3],
  input logic [2:0]  back_valid,
  input logic [2:0]  back_en0,
  input logic        ctx_ready,
  input logic        chold_valid,
  input logic [11:0] chold_id,
  input logic [2:0]  cq_count [2],
  input logic [1:0]  ctx_owed
);
  typedef struct packed {
    bit [1:0]   source;
    bit         en0;
    bit [11:0]  id0;
    link_word_t word0;
    bit         en1;
    bit [11:0]  id1;
    link_word_t word1;
    longint     at;
  } pair_t;

  // One queue for all sources, oldest first
  pair_t  posted[$];
  pair_t  head;
  pair_t  pair;
  longint count;
  longint waited;
  longint other;
  int     found;

  initial tw_probe_pkg::arbiter_bound = 1;

  function automatic int first_of(int s);
    foreach (posted[i])
      if (posted[i].source == 2'(s)) return i;
    return -1;
  endfunction

  function automatic bit same_pair(pair_t want, int s);
    if (want.en0 != hold_en0[s] || want.en1 != hold_en1[s]) return 0;
    if (want.en0 && (want.id0 != hold_id0[s] || want.word0 != hold_word0[s])) return 0;
    if (want.en1 && (want.id1 != hold_id1[s] || want.word1 != hold_word1[s])) return 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    count++;
    if (!rst_n) begin
      posted.delete();
    end else begin
      // moves into the bank queues
      for (int s = 0; s < 3; s++) begin
        if (moving[s]) begin
          found = first_of(s);
          if (found < 0) begin
            tw_probe_pkg::report($sformatf("source %0d moved a pair it never posted", s));
          end else begin
            head   = posted[found];
            waited = count - head.at;
            posted.delete(found);
            tw_probe_pkg::pairs_checked++;
            if (!same_pair(head, s))
              tw_probe_pkg::report($sformatf("source %0d pair changed in the arbiter: posted en %b%b ids %03x %03x, moved en %b%b ids %03x %03x",
                                             s, head.en0, head.en1, head.id0, head.id1, hold_en0[s], hold_en1[s], hold_id0[s], hold_id1[s]));
            for (int o = 0; o < 3; o++) begin
              found = first_of(o);
              if (o != s && hold_valid[o] && found >= 0) begin
                other = count - posted[found].at;
                tw_probe_pkg::order_checked++;
                if (other >= waited + 2 && waited < 6)
                  tw_probe_pkg::report($sformatf("source %0d moved after %0d cycles ahead of source %0d waiting %0d", s, waited, o, other));
              end
            end
          end
        end
      end

      // new pairs
      for (int s = 0; s < 3; s++) begin
        if (push_any[s]) begin
          pair.source = 2'(s);
          pair.en0    = wr_en0[s];
          pair.id0    = wr_id0[s];
          pair.word0  = wr_word0[s];
          pair.en1    = wr_en1[s];
          pair.id1    = wr_id1[s];
          pair.word1  = wr_word1[s];
          pair.at     = count;
          if (!pair.en0 && !pair.en1) tw_probe_pkg::report($sformatf("source %0d posted a pair without a write", s));
          posted.push_back(pair);
        end
      end

      // a waiting second pair of the command source while its first enable changes
      if (back_valid[0] && !moving[0] && wr_en0[0] != back_en0[0]) tw_probe_pkg::en0_changes_behind++;

      // context port: ready in every cycle in which its holding register is
      // empty, also while the queue of the last write's bank is full or owed
      if (!chold_valid) begin
        tw_probe_pkg::ctx_checked++;
        if (cq_count[^chold_id] == 3'd4 || ctx_owed[^chold_id]) tw_probe_pkg::ctx_contested++;
        if (!ctx_ready) tw_probe_pkg::report($sformatf("context port not ready with its holding register empty, last write to timer %03x", chold_id));
      end
    end
  end
endmodule

// ===========================================================================
// Probe: walker drains against waiting walker entries
// ===========================================================================

// The walker may take a drain of a waiting list only while the expiry stage
// holds none of its entries. A cycle in which the walker would take the
// offered drain but for such an entry of the same queue meets the race of
// review2 cases 7 to 9. The probe keeps the queues of the walker's last two
// requests, since the entries that wait are always the latest ones.
module tw_walker_probe
  import tw_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       phase,
  input logic       pause,
  input logic       room,
  input logic       flight,
  input logic       continue_list,
  input logic       list_valid,
  input logic       next_valid,
  input logic       det_data,
  input logic       drain_avail,
  input logic [3:0] drain_queue,
  input logic       exp_push,
  input expire_t    exp_req,
  input logic [1:0] exp_free
);
  logic [3:0] latest;
  logic [3:0] older;
  logic [1:0] waiting;
  logic       would;

  initial tw_probe_pkg::race_bound = 1;

  always @(posedge clk) begin
    waiting = 2'd2 - exp_free;
    would   = drain_avail && !continue_list && !list_valid && !next_valid && !flight && !det_data
              && !phase && !pause && room;
    if (rst_n && would && ((waiting != 2'd0 && latest == drain_queue) || (waiting == 2'd2 && older == drain_queue)))
      tw_probe_pkg::race_cycles++;
    if (exp_push) begin
      older  = latest;
      latest = exp_req.queue;
    end
  end
endmodule

// A deferral of an entry of queue q is held back while a drain of q is on
// offer. A cycle in which the walker takes that drain while such a deferral
// waits meets the race that review2 case 7 was written for.
module tw_expire_probe
  import tw_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        have,
  input logic        bypass,
  input expire_t     queued,
  input logic [3:0]  dq,
  input logic [15:0] room,
  input logic        wr_ready,
  input logic [15:0] wl_lock,
  input logic        offer_valid,
  input logic [3:0]  drain_queue,
  input logic        drain_take
);
  always @(posedge clk) begin
    if (rst_n && drain_take && offer_valid && drain_queue == dq && have && !bypass && queued.live && !room[dq]
        && !queued.drain && wr_ready && !wl_lock[dq])
      tw_probe_pkg::defer_race_cycles++;
  end
endmodule

bind tw_cascade      tw_cascade_probe cascade_probe (.*);
bind tw_expire       tw_expire_probe  expire_probe (.*);
bind tw_bank_arbiter tw_arbiter_probe arbiter_probe (.*);
bind tw_walker       tw_walker_probe  walker_probe (.*);
