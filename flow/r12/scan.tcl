# ----------------------------------------------------------------------------
# scan.tcl  Release 1.2: swap every flop for its scan twin, open the gates
#           of synthesis in shift
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start scan

read_libraries
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ============================================================================
# Swap
# ============================================================================
# The scan flop keeps D, CLK and QN; SE joins scan_en here, SI is wired when
# the chains are stitched after global placement.
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}
set swapped 0
set missed  {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]Q[N]?x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> kind flavour]} continue
    set twin {}
    foreach {plain scan} $scan_swap {
        if {$kind eq $plain} { set twin $scan$flavour }
    }
    if {$twin eq ""} {
        lappend missed "[$inst getName] ($name)"
        continue
    }
    # Pin lists differ, so the twin is a new instance that takes over the
    # nets and the name.
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "[$inst getName]_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set name [$inst getName]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops swapped"
if {[llength $missed]} {
    puts "scan: [llength $missed] flops without a scan twin: [lrange $missed 0 9]"
    error "scan: flops left without a scan twin"
}

# ============================================================================
# Clock gates of synthesis
# ============================================================================
# Synthesis turned the enables of registers into clock gates (plan section
# on clock gating) and tied their test enables low. In shift every register
# must take each edge, so each such gate's SE joins scan_en, as the RTL's own
# gates have it. A tie cell left without loads goes.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_enable} continue
    $se disconnect
    $se connect $scan_enable
    incr opened
    if {$net eq "NULL"} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach driver $drivers { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $net
    }
}
puts "scan: $opened clock gates of synthesis opened by scan_en"

write_stage scan
write_verilog $build_dir/scan.v
stage_end scan
