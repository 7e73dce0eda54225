# ----------------------------------------------------------------------------
# settings.tcl  Settings of the release 1.4 metal-only ECO
# ----------------------------------------------------------------------------
# Read after those of 1.3 and of the 1.4 base. The figures come from the
# release 1.4 change plan.

# ============================================================================
# Spare buffers
# ============================================================================
# A patch net whose pins span more than this (um, half perimeter) is driven
# through a spare buffer beside its driver: an x1 spare at SS reached the
# 100 ps slew limit on about 33 um of wire in the first trial.
set eco_buffer        BUFx4_ASAP7_75t_L
set eco_buffer_span   30.0
