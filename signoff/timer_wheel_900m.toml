# ----------------------------------------------------------------------------
# timer_wheel_900m.toml  Sign-off of release 1.4, the metal-only ECO
# ----------------------------------------------------------------------------
include = "signoff/timer_wheel_900.limits.toml"
name    = "timer_wheel-900m"
design  = "flow/g900m/design.json"

# axi_clk is divided from clk's source outside the block and phase-aligned
# with it at the boundary, so the two are timed together.
related_clocks = [["axi_clk", "clk"]]

# The RTL with both patches, synthesized anew at the grade's clocks, is the
# reference of the change
[files]
synth = "build/g900m/synth/timer_wheel.v"
def   = "build/g900m/flow/final.def"
gds   = "build/g900m/flow/final.gds"

# The routed layout of the 1.4 base is the start. Only spare cells are
# joined, by wires on M1 to M5 with their vias, so the cells, the clock
# tree and every layer from V5 up stay as they are.
[frozen]
start  = "build/g900s/flow/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only functional ECO: spare cells of the base take the change, and only the nets that it cuts and joins are routed anew"

# Targets of the change (release 1.4 change plan, section 3): no cell is
# added, removed, sized or moved, and about 142 nets are routed anew
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 160

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/g900/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g900/shift.sdc"]

# Scan ports in functional mode: timed like the command port, so that the
# chain ends and heads stay close to their pins
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Memories of the kit
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# Scan is stitched after placement, and ordered along the clock tree after
# the tree is built
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, the test enables of the clock gates of synthesis join scan_en, and the chains are stitched after global placement; scan_en stays low in functional mode"

# Asynchronous inputs
[[crossing]]
scheme   = "synchroniser"
from     = ["tick_toggle"]
gated_by = ["scan_mode"]
reason   = "wheel tick from an unrelated source, two-flop synchronizer into clk, held off in scan test"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asserted asynchronously at the pin, two-flop synchronizer into clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
reason = "AXI reset, two-flop synchronizer into axi_clk"

# Ports the protocol leaves fixed or unused
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word-aligned offsets, so the byte address bits are not decoded"
