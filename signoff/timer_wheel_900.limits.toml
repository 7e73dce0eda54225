# timer_wheel, 900 MHz grade: sign-off limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells; the frozen RTL synthesizes to about 72,000

[limits]
ir_drop_pct = 2                # static drop per rail
clock_slew_ps = 50             # clock nets 50 ps; this bar is read at the typical corner only

[timing]
max_slew_ns = 0.100            # data nets 100 ps, set in every mode's SDC

# Clocks. func: the 900 MHz grade's core clock (a DDR5-7200 fabric's 3.6 GHz clock
# divided by 4) and the 450 MHz AXI4-Lite clock divided from it.
# shift: both clock ports at the 100 MHz scan-shift rate.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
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

# Command port, west edge: the protocol engines sit 1 to 2 mm away, so the
# outside keeps its 625 ps at the faster clock.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Event and credit ports, notch edges: the scheduler abuts the block and keeps its 440 ps.
[[timing.port]]
name = ["evt_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# AXI4-Lite, south edge, against the 450 MHz clock: the outside keeps its 1.25 ns.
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

# Macro power for the IR analysis, scaled with the clock from 800 MHz.
[power]
macro_mw = { fakeram7_2048x39 = 3.375, fakeram7_256x32 = 1.125 }

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the sustained workload run of the testbench, in
# cycles as at 800 MHz.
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

# The outline, pins and straps of the 800 MHz grade.
[[goal]]
figure = "die_area_um2"                # bounding box of the L outline
max = 64167

# Power of the sustained mix: 45.2 mW at 800 MHz scaled by 900/800 (50.9 mW),
# with 2 mW for faster cells on the critical paths.
[[goal]]
figure = "power_mw"
max = 53.0
