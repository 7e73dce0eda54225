# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of timer_wheel, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Common
# ============================================================================
set top          timer_wheel
set platform     [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist      [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/timer_wheel.v"}]
set flow_sdc     constraints/flow.sdc
set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set ram_masters  {fakeram7_2048x39 fakeram7_256x32}

set lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram7_256x32.lef]

set libs {}
foreach vt {R L SL} {
    foreach family {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                    OA_%sVT_SS_nldm_211120.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                    SEQ_%sVT_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
    }
}
lappend libs $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeram7_256x32.lib

# Cells that neither synthesis nor repair may use: fractional drives for pin
# access, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
# Hold repair alone may use the kit's delay cells, which give more delay per
# area than buffers. The shift paths need about 4,000 of them.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Share of SLVT cells that the layout may end with
set slvt_max_share 0.35

# Routing layers: signals below M8, which with M9 carries the supply mesh
set signal_layers   M2-M7
set clock_layers    M4-M7
set supply_layers   {M8 M9}

# Timing corners: setup at SS, hold at SS and FF, views at all three
set repair_corners  {SS FF}
set view_corners    {SS TT FF}

# ============================================================================
# Floorplan
# ============================================================================
# The core is an L: a bounding box with a notch taken out at the north-east
# corner. outline_from picks what sets the size:
#   box          box_width x box_height, as given
#   utilization  cells, taps and macros fill target_util of the L; the box
#                keeps the aspect and the notch its share of the box
# The outline was derived at 54% when the RTL froze and is fixed from then
# on: a 264.06 x 243.00 um box with a 132.30 x 121.50 um notch, 48,092 um2
# of L-shaped core.
set outline_from    box
set box_width       264.06
set box_height      243.0
set notch_share     {0.5 0.5}
set target_util     0.54
set util_tolerance  0.01
# Placement repair may add this much on top of the target
set util_growth     0.05

# Smallest west leg and height that hold the memories in the west leg
set min_leg_margin  3.0
set min_south_room  40.0

# Memory arrangement
set macro_halo        2.0
set link_ctx_channel  20.0
set pair_gap          0.0
set bucket_channel    6.0
set bucket_gap        2.0
set row_min_width     14.0

# Taps: the kit wants every cell within 30 um of a tap along its wells
set tap_distance    25

# Pin layers and spacing (um)
set pin_layer_h     M4
set pin_layer_v     M5
set pin_edge_keep   4.0
# Depth of a pin into the die, its distance from the notch edges, and the
# track grid across each pin layer (offset, pitch) as the platform has it
set pin_depth       0.084
set pin_notch_gap   0.1
set pin_tracks      {M4 {0.012 0.048} M5 {0.012 0.048}}

# ============================================================================
# Scan
# ============================================================================
set scan_chains      8
set scan_axi_chain   7
set port_buffer      BUFx2_ASAP7_75t_R
set scan_out_gate    AND2x2_ASAP7_75t_R
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# ============================================================================
# Power grid
# ============================================================================
set rail_width      0.018
# Each M8 strap runs midway between two rails, so the rails' via stacks to
# M9 pass 0.07 um beside it. The core starts one row up, so VSS rails lie at
# 0.27 + 0.54k and VDD rails at 0.54k, and strap centres at 0.135 + 0.27k.
# M8 takes no vias from the rails: it carries the memories' straps to the M9
# mesh.
set mesh_m8         {width 0.08 spacing 2.62 pitch 5.4 offset 5.265}
set mesh_m9         {width 1.6 pitch 10.8 offset 2.7}
set macro_m5        {width 0.216 spacing 0.072 pitch 2.16 offset 1.0}
# Rail stacks at 0.114 um cut pitch keep V6 and V8 spacing, and four columns
# keep their M7 pads under the 0.64 um width limit of M7.
set cut_pitch_m8_m9 0.114
# Memory stacks: two cuts across an M5 strap, so the M7 pad is 0.132 um wide
# and no even multiple of the M7 minimum width
set cut_pitch_m6_m7 {0.1 0.08}
set rail_stack      {cut_pitch 0.114 max_columns 4}
# M8 and M9 carry no resistance in the platform's RC values
set supply_rc       {M8 8.4e-3 M9 8.9e-3}

# ============================================================================
# Placement
# ============================================================================
# The bitmap unit's wiring overflowed global routing at 0.60, in the columns
# under the M9 straps, where the rail via stacks leave fewer tracks. At 0.55
# it spreads over more rows. At 0.50 the buffers on the longer wires took
# the placed utilization past its limit.
set place_density   0.55
set place_seed      1

# ============================================================================
# Clock tree
# ============================================================================
set clock_ports       {clk axi_clk}
# The clock layer range binds the clock nets that reach no register or
# memory: the trunk from the root down to the last buffer above the leaves.
set clock_trunk_layers M6-M7
set clock_root_cell   BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew    30
set clock_max_slew    33
set clock_gate_cell   ICGx2_ASAP7_75t_%s
set port_buffer_cell  BUFx4_ASAP7_75t_R
set memory_clock_cell  BUFx16f_ASAP7_75t_L
set clock_trunk_ndr   clock_trunk
set clock_trunk_rule  {spacing *2 width *2}

# Repair aims, in ps. Port paths keep port_hold_margin on top of hold_margin
# (flow.sdc), for the hold that a flat read at the top loses.
set setup_margin      10
set hold_margin       15
set port_hold_margin  6

# ============================================================================
# Routing
# ============================================================================
# Share of each layer's free tracks kept back for the detailed router. Its
# pin access and vias crowd M2 and M3, which keep the most.
set route_adjustment  {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
set route_setup_margin 5
# Worst slack, setup or hold, below which detailed routing does not start
set route_least_slack -20
set route_calls       3
# Fill of each flavour, since a gap takes fill of its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set rcx_rules         $platform/rcx_patterns.rules

# ============================================================================
# Releases
# ============================================================================
# A release with settings of its own (release 1.3: flow/g900/settings.tcl)
# names them in FLOW_RELEASE_SETTINGS; they are read after these, and again
# after those of 1.2 by the stages that 1.3 shares with 1.2.
if {[info exists ::env(FLOW_RELEASE_SETTINGS)]} {
    foreach release_settings $::env(FLOW_RELEASE_SETTINGS) { source $release_settings }
}
