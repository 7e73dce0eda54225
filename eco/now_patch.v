// ----------------------------------------------------------------------------
// now_patch.v  NOW write guard of release 1.4, mapped to spare cells
// ----------------------------------------------------------------------------

// The ports are nets of the routed base. Registers are read through their
// inverted outputs, so each tree starts with NAND gates. mover_busy is the
// D-side net of the MOVER_BUSY sample (core_rst_n && mover_busy). The holders'
// OR is sampled by a spare flop, now_guard_held, whose other pins stay as the
// base left them. now_keep_in is the net that selects the load of now and P,
// low in the cycle of a write to NOW; the patch drives its loads from
// now_keep_out. op_valid_next, op_write_next and select_next are the D-side
// nets of op_valid, op_write and op_select_low[4], whose AND is high in the
// cycle before a write to NOW reaches the core. The patch drives the D pins
// of resp_error and cmd_ready. Only the kinds of the base's spare groups are
// used.
module tw_now_patch (
  input  wire        in_valid_n,
  input  wire [5:0]  command_n,
  input  wire [3:0]  next_valid_n,
  input  wire [1:0]  hold_valid_n,
  input  wire [2:0]  count0_n,
  input  wire [2:0]  count1_n,
  input  wire [15:0] valid_n,
  input  wire        mover_busy,
  input  wire        now_keep_in,
  output wire        now_keep_out,
  input  wire        resp_error_in,
  output wire        resp_error_out,
  input  wire        op_valid_next,
  input  wire        op_write_next,
  input  wire        select_next,
  input  wire        cmd_ready_in,
  output wire        cmd_ready_out
);

  wire [11:0] east_pair;
  wire [5:0]  east_quad_n;
  wire [3:0]  east_oct;
  wire [1:0]  east_half_n;
  wire        east;
  wire        east_far;
  wire [1:0]  west_pair;
  wire        west_quad_n;
  wire [3:0]  west_oct;
  wire [1:0]  west_half_n;
  wire        west;
  wire        inside_n;
  wire        mover_n;
  wire        holders;
  wire        held_n;
  wire        guard;
  wire        guard_n;
  wire        accept;
  wire        error_n;
  wire        write_n;
  wire        select_n;
  wire        hold;
  wire        ready_n;

  // ==========================================================================
  // East: waiting lists, bank queue counts, holding registers, level 2
  // ==========================================================================
  NAND2x1_ASAP7_75t_L   u_east_pair_0 (.A(valid_n[0]), .B(valid_n[1]), .Y(east_pair[0]));
  NAND2x1_ASAP7_75t_L   u_east_pair_1 (.A(valid_n[2]), .B(valid_n[3]), .Y(east_pair[1]));
  NAND2x1_ASAP7_75t_L   u_east_pair_2 (.A(valid_n[4]), .B(valid_n[5]), .Y(east_pair[2]));
  NAND2x1_ASAP7_75t_L   u_east_pair_3 (.A(valid_n[6]), .B(valid_n[7]), .Y(east_pair[3]));
  NAND2x1_ASAP7_75t_L   u_east_pair_4 (.A(valid_n[8]), .B(valid_n[9]), .Y(east_pair[4]));
  NAND2x1_ASAP7_75t_L   u_east_pair_5 (.A(valid_n[10]), .B(valid_n[11]), .Y(east_pair[5]));
  NAND2x1_ASAP7_75t_L   u_east_pair_6 (.A(valid_n[12]), .B(valid_n[13]), .Y(east_pair[6]));
  NAND2x1_ASAP7_75t_L   u_east_pair_7 (.A(valid_n[14]), .B(valid_n[15]), .Y(east_pair[7]));
  NAND2x1_ASAP7_75t_L   u_east_pair_8 (.A(count0_n[0]), .B(count0_n[1]), .Y(east_pair[8]));
  NAND2x1_ASAP7_75t_L   u_east_pair_9 (.A(count0_n[2]), .B(count1_n[0]), .Y(east_pair[9]));
  NAND2x1_ASAP7_75t_L   u_east_pair_10 (.A(count1_n[1]), .B(count1_n[2]), .Y(east_pair[10]));
  NAND2x1_ASAP7_75t_L   u_east_pair_11 (.A(hold_valid_n[0]), .B(hold_valid_n[1]), .Y(east_pair[11]));

  NOR2x1_ASAP7_75t_L    u_east_quad_0 (.A(east_pair[0]), .B(east_pair[1]), .Y(east_quad_n[0]));
  NOR2x1_ASAP7_75t_L    u_east_quad_1 (.A(east_pair[2]), .B(east_pair[3]), .Y(east_quad_n[1]));
  NOR2x1_ASAP7_75t_L    u_east_quad_2 (.A(east_pair[4]), .B(east_pair[5]), .Y(east_quad_n[2]));
  NOR2x1_ASAP7_75t_L    u_east_quad_3 (.A(east_pair[6]), .B(east_pair[7]), .Y(east_quad_n[3]));
  NOR2x1_ASAP7_75t_L    u_east_quad_4 (.A(east_pair[8]), .B(east_pair[9]), .Y(east_quad_n[4]));
  NOR2x1_ASAP7_75t_L    u_east_quad_5 (.A(east_pair[10]), .B(east_pair[11]), .Y(east_quad_n[5]));

  NAND2x1_ASAP7_75t_L   u_east_oct_0  (.A(east_quad_n[0]), .B(east_quad_n[1]), .Y(east_oct[0]));
  NAND2x1_ASAP7_75t_L   u_east_oct_1  (.A(east_quad_n[2]), .B(east_quad_n[3]), .Y(east_oct[1]));
  NAND2x1_ASAP7_75t_L   u_east_oct_2  (.A(east_quad_n[4]), .B(east_quad_n[5]), .Y(east_oct[2]));
  INVx1_ASAP7_75t_L     u_east_level2 (.A(next_valid_n[2]), .Y(east_oct[3]));

  NOR2x1_ASAP7_75t_L    u_east_half_0 (.A(east_oct[0]), .B(east_oct[1]), .Y(east_half_n[0]));
  NOR2x1_ASAP7_75t_L    u_east_half_1 (.A(east_oct[2]), .B(east_oct[3]), .Y(east_half_n[1]));
  NAND2x1_ASAP7_75t_L   u_east        (.A(east_half_n[0]), .B(east_half_n[1]), .Y(east));

  // The east group sits about 80 um from the sample, so a buffer drives the route.
  BUFx4_ASAP7_75t_L     u_east_far    (.A(east), .Y(east_far));

  // ==========================================================================
  // West: command path, levels 0, 1 and 3
  // ==========================================================================
  // command_n[0] to [5] are a_valid, b_valid, c_valid, x_valid, ins_busy and
  // ins_expire.
  NAND2x1_ASAP7_75t_L   u_west_pair_0 (.A(command_n[2]), .B(command_n[3]), .Y(west_pair[0]));
  NAND2x1_ASAP7_75t_L   u_west_pair_1 (.A(command_n[4]), .B(command_n[5]), .Y(west_pair[1]));
  NOR2x1_ASAP7_75t_L    u_west_quad   (.A(west_pair[0]), .B(west_pair[1]), .Y(west_quad_n));

  NAND2x1_ASAP7_75t_L   u_west_oct_0  (.A(in_valid_n), .B(command_n[0]), .Y(west_oct[0]));
  NAND2x1_ASAP7_75t_L   u_west_oct_1  (.A(command_n[1]), .B(west_quad_n), .Y(west_oct[1]));
  NAND2x1_ASAP7_75t_L   u_west_oct_2  (.A(next_valid_n[0]), .B(next_valid_n[1]), .Y(west_oct[2]));
  INVx1_ASAP7_75t_L     u_west_level3 (.A(next_valid_n[3]), .Y(west_oct[3]));

  NOR2x1_ASAP7_75t_L    u_west_half_0 (.A(west_oct[0]), .B(west_oct[1]), .Y(west_half_n[0]));
  NOR2x1_ASAP7_75t_L    u_west_half_1 (.A(west_oct[2]), .B(west_oct[3]), .Y(west_half_n[1]));
  NAND2x1_ASAP7_75t_L   u_west        (.A(west_half_n[0]), .B(west_half_n[1]), .Y(west));

  // ==========================================================================
  // Sample of the holders
  // ==========================================================================
  NOR2x1_ASAP7_75t_L    u_inside_n    (.A(east_far), .B(west), .Y(inside_n));
  INVx1_ASAP7_75t_L     u_mover_n     (.A(mover_busy), .Y(mover_n));
  NAND2x1_ASAP7_75t_L   u_holders     (.A(inside_n), .B(mover_n), .Y(holders));
  SDFHx1_ASAP7_75t_L    now_guard_held (.D(holders), .QN(held_n));

  // ==========================================================================
  // Load and response
  // ==========================================================================
  // A timer enters the block only through the ingress register, which the
  // guard reads beside the sample.
  NAND2x1_ASAP7_75t_L   u_guard       (.A(in_valid_n), .B(held_n), .Y(guard));
  INVx1_ASAP7_75t_L     u_guard_n     (.A(guard), .Y(guard_n));
  NOR2x1_ASAP7_75t_L    u_accept      (.A(guard), .B(now_keep_in), .Y(accept));
  INVx1_ASAP7_75t_L     u_keep        (.A(accept), .Y(now_keep_out));

  INVx1_ASAP7_75t_L     u_error_n     (.A(resp_error_in), .Y(error_n));
  OAI21x1_ASAP7_75t_L   u_error       (.A1(now_keep_in), .A2(guard_n), .B(error_n), .Y(resp_error_out));

  // ==========================================================================
  // Command port hold
  // ==========================================================================
  // The hold is formed beside the request registers and sent to cmd_ready,
  // where it enters behind the port's path.
  NAND2x1_ASAP7_75t_L   u_write_n     (.A(op_valid_next), .B(op_write_next), .Y(write_n));
  INVx1_ASAP7_75t_L     u_select_n    (.A(select_next), .Y(select_n));
  NOR2x1_ASAP7_75t_L    u_hold        (.A(write_n), .B(select_n), .Y(hold));
  INVx1_ASAP7_75t_L     u_ready_n     (.A(cmd_ready_in), .Y(ready_n));
  NOR2x1_ASAP7_75t_L    u_ready       (.A(ready_n), .B(hold), .Y(cmd_ready_out));

endmodule
