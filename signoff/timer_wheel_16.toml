# ----------------------------------------------------------------------------
# timer_wheel_16.toml  Sign-off of release 1.6 at 900 MHz
# ----------------------------------------------------------------------------
include = "signoff/timer_wheel_900.limits.toml"
name    = "timer_wheel-16"
design  = "flow/r16/design.json"

# axi_clk is divided from clk's source outside the block and phase-aligned
# with it at the boundary, so the two are timed together.
related_clocks = [["axi_clk", "clk"]]

# The RTL of 1.5 with the command path served at the expiry stage, laid
# out as 1.5 with the spare cell groups of the 1.4 base
[files]
synth = "build/r16/synth/timer_wheel.v"
def   = "build/r16/flow/final.def"
gds   = "build/r16/flow/final.gds"

# The routed layout of release 1.0 is the start: 1.6 keeps its ports, pins,
# pin order and outline, and everything inside is laid out anew.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "1.6 must drop into the same top as releases 1.0 to 1.5"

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
