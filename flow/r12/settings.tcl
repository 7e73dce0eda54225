# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of release 1.2, on top of those of 1.0
# ----------------------------------------------------------------------------
# Release 1.2 lays out the 1.1 function anew on the outline, pins and straps
# of 1.0. Every setting of flow/settings.tcl holds unless it is set again
# here; each one set again gives its reason from the release 1.2 recovery
# plan (doc/recovery_1_2.rst).

# ============================================================================
# Floorplan
# ============================================================================
# The outline, pins and straps are those of 1.0. The 1.2 netlist is smaller:
# its cells, taps and memories fill 52.9% of the L before placement, and
# placement and repair may add 4 points, which leaves 2 points of the 59%
# of 1.0 for later ECOs.
set target_util     0.53
set util_growth     0.04

# ============================================================================
# Placement
# ============================================================================
# Timing-driven placement keeps the buffers of its own repair passes unless
# told not to: in 1.0 these were 23,648 cells, 1,898 um2 and 2.65 mW. They
# are dropped here, and repair_design after placement buffers only the nets
# that break a slew, load or fan-out limit.
set place_keep_resize 0

# Placement stays timing-driven: without it (trial g2) the layout needed 1,441
# hold cells for the same area.
set place_timing -timing_driven

# Slack beyond the repair aims may go to area and power in placement and
# setup repair. Trial e1 gave 65 ps of setup for 33 um2, so it stays off.
set spend_slack 0

# ============================================================================
# Clock tree
# ============================================================================
# Instance names of the clock gates that the tree stage makes stronger: the
# RTL's own, which drive whole branches.
set clock_gate_resized {u_icg$}

# The wire from the clk pin on the south edge to the root at the centre ran
# 110 um between two of its buffers and reached a 50.2 ps edge at SS; no
# wire of the tree may now run longer than this between two of its cells.
set clock_buffer_distance 80

# ============================================================================
# Routing
# ============================================================================
# Area recovery on global routes: buffers and inverters sized down until the
# cells fit under the placed-utilization limit with this much to spare (um2),
# each keeping setup slack and load slews of these values (ps), to no less
# than this share of its area. Detailed routes read slews up to 40 ps above
# the global routes' on some nets (trial k1, 85 ps aim, no share): 99 pins
# then broke the 100 ps limit.
set recovery_margin       40.0
set recovery_setup_margin 50.0
set recovery_slew_limit   70.0
set recovery_least_share  0.5

# ============================================================================
# Trials
# ============================================================================
# A trial run names a file of settings that replace the ones above; the make
# flow names none.
if {[info exists ::env(R12_TRIAL)]} { source $::env(R12_TRIAL) }
