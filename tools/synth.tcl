# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of timer_wheel with gatesyn
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC TOP FILE..

lassign $argv out_dir sdc top
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================
# Slow corner, RVT first (it sets the units), then LVT and SLVT; the memories
# come last.
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                    OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                    SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[format $family $vt]
    }
}
lappend libs $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x32.lib
read_liberty $libs

# Flops need a scan twin with the same pins, so the Q-output flops (x4) and
# the asynchronous ones are barred. Scan flops are swapped in after the
# floorplan. Fractional drives are left out for pin access, as on the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

set_thread_count $threads

# ============================================================================
# Design
# ============================================================================
# Registers keep their names and polarity for the equivalence check and the
# sign-off's register matching.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top
# A grade's constraints (constraints/g900) source the shared ones one folder up
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# Synthesis maps against 140 ps more setup uncertainty than the constraints
# give, kept for wires, placement repair and the clock tree; without it
# synthesis picks ripple adders that miss the clock once placed. A layout
# that keeps less for these names its own (SYNTH_SETUP_UNCERTAINTY, in ps).
set setup_uncertainty [expr {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)] ? $::env(SYNTH_SETUP_UNCERTAINTY) : 180}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

# A layout that gates the clocks of registers with enables names the fewest
# bits that share a gate (SYNTH_CLOCK_GATING); the gates are the design's
# own clock gate cell. 1.0 and 1.1 gate none beyond the RTL's own.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_CLOCK_GATING)
}

# ============================================================================
# Build
# ============================================================================
# A layout that trades slack for area names the effort and goal of the
# build (SYNTH_EFFORT, SYNTH_GOAL); 1.0 and 1.1 build at medium, balanced.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
set goal   [expr {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne "" ? $::env(SYNTH_GOAL) : "balanced"}]
synthesize -effort $effort -goal $goal -stages $out_dir/stages

report_results
report_cell_usage
report_design_area
write_netlist $out_dir/$top.v
