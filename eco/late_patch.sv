// ----------------------------------------------------------------------------
// late_patch.sv  Waiting-list age logic added by the release 1.1 ECO
// ----------------------------------------------------------------------------

// The ports are the nets of the routed layout that the ECO taps and cuts.
// Registers are read through their inverted outputs, and each cut net keeps
// the polarity that it has in the layout (tw_late_polarity_pkg).
module tw_late_patch
  import tw_late_polarity_pkg::*;
(
  input  logic [15:0] clk_queue,
  input  logic [31:0] now_n,
  input  logic [15:0] valid_n,
  input  logic [1:0]  fill0_n,
  input  logic [1:0]  fill1_n,
  input  logic [1:0]  fill2_n,
  input  logic [22:0] head_due0_n,
  input  logic [22:0] head_due1_n,
  input  logic [22:0] head_due2_n,
  input  logic        head_drain_n,
  input  logic [3:0]  head_queue_n,
  input  logic        flight_n,
  input  logic        phase_n,
  input  logic        flight_drain_n,
  input  logic [3:0]  flight_queue_n,
  input  logic [7:0]  late_in,
  input  logic [11:0] due_in,
  output logic [7:0]  late_out,
  output logic [11:0] due_out
);

  logic [31:0] now;
  logic [15:0] wl_valid;
  logic [7:0]  late;
  logic [11:0] due;

  assign now      = ~now_n;
  assign wl_valid = ~valid_n;
  assign late     = late_in ^ ~LATE_TRUE;
  assign due      = due_in ^ ~DUE_TRUE;

  // Age registers
  logic        now10_q;
  logic        step;
  logic [15:0] wl_seen1;
  logic [15:0] wl_seen2;

  assign step = now[10] != now10_q;

  always_ff @(posedge clk_queue[0]) begin
    now10_q <= now[10];
  end

  for (genvar q = 0; q < 16; q++) begin : g_age
    always_ff @(posedge clk_queue[q]) begin
      wl_seen1[q] <= wl_valid[q] & (wl_seen1[q] | step);
      wl_seen2[q] <= wl_valid[q] & (wl_seen2[q] | (wl_seen1[q] & step));
    end
  end

  // Drain of an old list
  logic       src0_drain;
  logic [3:0] src0_queue;
  logic       old_drain;

  always_comb begin
    if (fill0_n != 2'b11) begin
      src0_drain = !head_drain_n;
      src0_queue = ~head_queue_n;
    end else begin
      src0_drain = !flight_n && phase_n && !flight_drain_n;
      src0_queue = ~flight_queue_n;
    end
    old_drain = src0_drain && wl_seen2[src0_queue];
  end

  // Deferral due bits
  // The high due bits of the request queue head that a deferral takes from,
  // chosen as the expiry stage chooses it, against the 512-tick block of now
  // and the block before it
  logic [22:0] now_block;
  logic [22:0] last_block;
  logic [22:0] head_due;
  logic [1:0]  source;
  logic        defer_late;
  logic [11:0] defer_due;

  assign now_block  = now[31:9];
  assign last_block = now[31:9] - 23'd1;

  always_comb begin
    if (fill0_n != 2'b11 || (!flight_n && phase_n)) begin
      source = 2'd0;
    end else if (fill1_n != 2'b11) begin
      source = 2'd1;
    end else if (fill2_n != 2'b11) begin
      source = 2'd2;
    end else begin
      source = 2'd0;
    end
    case (source)
      2'd1:    head_due = ~head_due1_n;
      2'd2:    head_due = ~head_due2_n;
      default: head_due = ~head_due0_n;
    endcase
    defer_late = !(head_due == now_block || head_due == last_block);
    defer_due  = defer_late ? {now[11:10] - 2'd1, now[9:0]} : due;
  end

  assign late_out = (late | {8{old_drain}}) ^ ~LATE_TRUE;
  assign due_out  = defer_due ^ ~DUE_TRUE;

endmodule
