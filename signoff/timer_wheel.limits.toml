# timer_wheel: sign-off limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells; the frozen RTL synthesizes to about 72,000

[limits]
ir_drop_pct = 2                # static drop per rail
clock_slew_ps = 50             # clock nets 50 ps; this bar is read at the typical corner only

[timing]
max_slew_ns = 0.100            # data nets 100 ps, set in every mode's SDC

# Clocks. func: 800 MHz core clock and the 400 MHz AXI4-Lite clock divided from it.
# shift: both clock ports at the 100 MHz scan-shift rate.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Ports. Every input is driven by a mid-size buffer and every output sees 4 fF, in both modes.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Command port, west edge: the protocol engines sit 1 to 2 mm away.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Event and credit ports, notch edges: the scheduler abuts the block.
[[timing.port]]
name = ["evt_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# AXI4-Lite, south edge, against the 400 MHz clock.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan shift at 100 MHz: half the period outside the block, on every port that the tester times.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macro power for the IR analysis.
[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeram7_256x32 = 1.0 }

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the sustained workload run of the testbench.
[[goal]]
figure = "bench_cmd_per_kcycle"        # commands accepted per 1,000 cycles while the mover is busy
min = 500

[[goal]]
figure = "bench_moved_per_kcycle"      # timers expired or cascaded per 1,000 cycles over the same window
min = 500

[[goal]]
figure = "bench_slot256_cycles"        # synchronized tick to the last event of a 256-entry slot, no cascade
max = 800

[[goal]]
figure = "bench_first_event_cycles"    # synchronized tick to the first event of a tick, no contention
max = 10

# Outline fixed at RTL freeze: 54% utilization of the L-shaped core gives a
# 264.06 um x 243.00 um bounding box with a 132.30 um x 121.50 um notch.
[[goal]]
figure = "die_area_um2"                # bounding box of the L outline
max = 64167
