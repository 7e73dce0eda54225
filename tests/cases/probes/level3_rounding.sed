# a level-3 node's due tick formed with bit 5 set, so the cascade's rounding adds to it
# file rtl/tw_cascade.sv
# expect cascade rounds a level-3 node due at
s/default: node_due = roll_tick + {8'd0, s0_sub, 16'd0};/default: node_due = roll_tick + {8'd0, s0_sub, 16'h0020};/
