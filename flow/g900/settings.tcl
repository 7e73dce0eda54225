# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of release 1.3, the 900 MHz grade
# ----------------------------------------------------------------------------
# Release 1.3 lays out the 1.1 function anew, as 1.2 does, at the clocks of
# the 900 MHz grade, on the outline, pins and straps of 1.0. Its stages are
# those of 1.2 (flow/r12) but for the settings set again here; each gives
# its reason from the release 1.3 closure plan (doc/closure_1_3.rst).

# ============================================================================
# Constraints
# ============================================================================
# The grade's layout constraints: those of 1.0 with clk at 1,111 ps and
# axi_clk at 2,222 ps
set flow_sdc        constraints/g900/flow.sdc

# ============================================================================
# Floorplan
# ============================================================================
# Placed utilization of the L may reach 59%, as in 1.0: no area goal binds
# the grade, and the faster clock takes larger cells.
set target_util     0.54
set util_growth     0.05

# ============================================================================
# Trials
# ============================================================================
# A trial run names a file of settings that replace the ones above; the make
# flow names none.
if {[info exists ::env(G900_TRIAL)]} { source $::env(G900_TRIAL) }
