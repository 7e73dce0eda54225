# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the 1.4 base: spare cell groups
# ----------------------------------------------------------------------------
# Read after those of 1.3 (flow/g900/settings.tcl), which hold unless set
# again here. The figures come from the 1.4 spare cell plan.

# ============================================================================
# Spares
# ============================================================================
# One group: each master with its count and the level of its tied inputs,
# the one of lower leakage at TT (spare_reach.py)
set spare_mix {
    INVx1_ASAP7_75t_L    4 1
    NAND2x1_ASAP7_75t_L  4 0
    NOR2x1_ASAP7_75t_L   2 1
    AOI21x1_ASAP7_75t_L  1 1
    OAI21x1_ASAP7_75t_L  1 0
    XNOR2x2_ASAP7_75t_L  1 1
    BUFx4_ASAP7_75t_L    1 0
    HB1xp67_ASAP7_75t_L  1 0
    SDFHx1_ASAP7_75t_L   1 0
}
set spare_ties        {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}

# The spare flop takes the core clock before the tree is built and scan_en,
# so that it becomes an ordinary sink and joins a core chain.
set spare_clock       clk
set spare_scan_enable scan_en

# Every row site lies within spare_reach (um, Manhattan) of a group centre:
# the wire that the weakest logic spare drives within an 80 ps slew at SS,
# less half the group's width. Groups stand on a staggered lattice of
# spare_pitch, a little under the reach, so that moving a point off a tap
# or a blockage keeps it in reach. Groups that fill the holes the lattice
# leaves are bounded by spare_fill_limit.
set spare_reach       18.0
set spare_pitch       17.0
set spare_fill_limit  100
set spare_halo_margin 1.0
set spare_edge_margin 3.0
