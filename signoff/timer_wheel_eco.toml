# ----------------------------------------------------------------------------
# timer_wheel_eco.toml  Sign-off of the release 1.1 ECO of timer_wheel
# ----------------------------------------------------------------------------
include = "signoff/timer_wheel.limits.toml"
name    = "timer_wheel-eco"
design  = "eco/design.json"

# axi_clk is divided from clk's source outside the block and phase-aligned
# with it at the boundary, so the two are timed together.
related_clocks = [["axi_clk", "clk"]]

# The patched RTL, synthesized anew, is the reference of the change
[files]
synth = "build/eco/synth/timer_wheel.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# The routed layout of release 1.0 is the start. The clock tree is not kept:
# the 33 new registers join leaf nets of the tree beside the registers they
# follow. The netlist and logic are not kept, since the change is a
# function change and sizes down buffers of 1.0 in their places to free
# area, and base_layers is not kept, since new cells take sites that fill
# held.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO: cells are added on free sites and only the nets that they touch are routed anew"

# Targets of the change: half again the change plan's estimate of 276 cells
# added, 90 cells of 1.0 sized down and 650 nets routed anew
[[goal]]
figure = "cells_added"
max    = 414

[[goal]]
figure = "cells_resized"
max    = 135

[[goal]]
figure = "nets_rerouted"
max    = 975

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; scan_en stays low in functional mode"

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
