# ----------------------------------------------------------------------------
# place.tcl  Release 1.2: global placement, scan stitching, detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start place

read_libraries
read_db $build_dir/pdn.odb
read_sdc $flow_sdc
set_layer_values
set_dont_use $dont_use
if {$spend_slack && [llength [info procs spend_slack_for_area]]} { spend_slack_for_area }

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

global_placement {*}$place_timing -keep_resize_below_overflow $place_keep_resize -density $place_density -random_seed $place_seed
if {[llength [info procs insert_spares]]} { insert_spares }

# ============================================================================
# Scan chains
# ============================================================================
# Clock root of a register: the port behind its clock net, through clock
# gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A first synchronizer stage takes its data from a port, at most through
# one buffer.
proc fed_by_port {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set input [[$candidate getInst] findITerm A]
                if {$input ne "NULL"} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return 0
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Snake over bands of the core, so that neighbours in a chain stand close.
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Drops cells whose outputs nobody reads any more, back through their inputs.
proc sweep_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep_dead $input }
}

proc end_clear_of_ports {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![fed_by_port [lindex $flops $index]]} break
    }
    if {$index < 0} { error "place: every register of a chain takes its data from a port" }
    set last [lindex $flops $index]
    linsert [lreplace $flops $index $index] end $last
}

# The output ports keep the buffer that synthesis put behind them; its input
# moves from the tie-off to the chain. Each scan input gets a buffer too.
proc stitch {index flops} {
    set block [ord::get_db_block]
    # No chain ends on a synchronizer's first stage: its output would then
    # also drive the scan output port.
    # The last register that no port feeds moves to the end. With clock
    # gates of synthesis the AXI write data registers take their ports
    # straight, so several such registers can stand at the end in a row.
    set flops [end_clear_of_ports $flops]

    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_in_${index}_buffer"]
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
        error "place: scan_out\[$index\] has no port buffer"
    }
    # The chain end reaches the port through an AND with scan_mode, so that
    # the scan outputs stay low in functional mode as the RTL has them.
    # Repair must not rebuild the gate: the chain check and the scan test
    # read each chain end on its pin A.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_${index}_gate"]
    set gated [odb::dbNet_create $block "scan_out_${index}_gated"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm Y] connect $gated
    set old [$input getNet]
    $input disconnect
    $input connect $gated
    sweep_dead $old
    $gate setDoNotTouch 1
    puts [format "place: chain %d, %d flops, %s to %s" $index [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    switch [clock_root [$inst findITerm CLK]] {
        clk     { lappend core_flops $inst }
        axi_clk { lappend axi_flops $inst }
        default { error "place: [$inst getName] has no clock port behind it" }
    }
}

set band [expr {10 * $dbu}]
set core_flops [snake_order $core_flops $band]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set next  [expr {($chain + 1) * $count / $core_chains}]
    stitch $chain [lrange $core_flops $first $next-1]
}
stitch $scan_axi_chain [snake_order $axi_flops $band]

# ============================================================================
# Legalize and repair
# ============================================================================
# The chains add nets, so placement runs again from where the cells stand
# before slew, capacitance and fan-out are repaired.
global_placement -incremental {*}$place_timing -keep_resize_below_overflow $place_keep_resize -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage place
write_verilog $build_dir/place.v
stage_end place
