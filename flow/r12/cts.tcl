# ----------------------------------------------------------------------------
# cts.tcl  Release 1.2: clock trees, scan chains along the tree, port
#          budgets after the tree, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start cts

read_corners $repair_corners
read_db $build_dir/place.odb
read_sdc $flow_sdc
set_layer_values
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets a buffer of its own, which the repairs
# below keep. Synthesis left inputs straight on logic.
proc port_has_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 1 }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} { return 0 }
    regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[port_has_buffer $bterm]} {
        set iterm [lindex [[$bterm getNet] getITerms] 0]
        set_dont_touch [[$iterm getInst] getName]
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name [string map {\\ {} [ _ ] {}} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
            -location $location -buffer_name ${name}_port -net_name ${name}_port]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
            -location $location -buffer_name ${name}_port -net_name ${name}_port]
        # Behind the driver the buffer took every load; only the port stays on it
        set inst [$block findInst [get_full_name $buffer]]
        set out [[$inst findITerm Y] getNet]
        set in  [[$inst findITerm A] getNet]
        foreach load [$out getITerms] {
            if {[$load isInputSignal]} { $load disconnect; $load connect $in }
        }
    }
    set_dont_touch [get_full_name $buffer]
    incr port_buffers
}
puts "cts: $port_buffers port buffers added"

# ============================================================================
# Root at the centre of the L
# ============================================================================
# Outline corners as {x y} pairs, from either form that getPoints returns
proc die_points {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    if {[catch {$points size} count]} { return $points }
    set found {}
    for {set i 0} {$i < $count} {incr i} {
        lappend found [list [[$points get $i] getX] [[$points get $i] getY]]
    }
    return $found
}

proc inside_die {x y} {
    set inside 0
    set points [die_points]
    set count [llength $points]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
        lassign [lindex $points $i] xi yi
        lassign [lindex $points $j] xj yj
        if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# Centroid of the outline polygon
proc die_centroid {} {
    set points [die_points]
    set count [llength $points]
    set area 0.0
    set cx 0.0
    set cy 0.0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xa ya
        lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
        set cross [expr {double($xa) * $yb - double($xb) * $ya}]
        set area [expr {$area + $cross}]
        set cx [expr {$cx + ($xa + $xb) * $cross}]
        set cy [expr {$cy + ($ya + $yb) * $cross}]
    }
    list [expr {$cx / (3.0 * $area)}] [expr {$cy / (3.0 * $area)}]
}

# The centroid of the L falls on a memory, so the root takes the nearest
# point outside every memory and its halo.
proc clear_of_macros {x y margin} {
    set moved 1
    for {set round 0} {$moved && $round < 8} {incr round} {
        set moved 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $margin}]
            set y0 [expr {[$box yMin] - $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set best {}
            foreach exit [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
                lassign $exit ex ey
                if {![inside_die $ex $ey]} continue
                set distance [expr {abs($ex - $x) + abs($ey - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $ex $ey] }
            }
            lassign $best -> x y
            set moved 1
        }
    }
    list $x $y
}

lassign [die_centroid] centre_x centre_y
set margin [expr {round(($macro_halo + 2.0) * $dbu)}]
lassign [clear_of_macros $centre_x $centre_y $margin] root_x root_y
puts [format "cts: centroid of the L %.2f %.2f um, root at %.2f %.2f um" \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]

# ============================================================================
# Memories off the clock
# ============================================================================
# The memories' clock pins come off the clock before the tree and join the
# register tree after it. Left on, they get a tree of their own, clocked
# well ahead of their registers.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_clocks [list $inst [$net getName]]
    $iterm disconnect
}

# Each clock port drives one root buffer, placed at the centre, so that the
# port wire and the tree above the leaves both start there.
set root_nets {}
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set root [insert_buffer -buffer_cell $clock_root_cell -net [$net getName] \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
        -buffer_name ${port}_root -net_name ${port}_tree]
    set out [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
    lappend root_nets [$out getName]
    set_dont_touch [get_full_name $root]
}

# ============================================================================
# Tree
# ============================================================================
# The gates of the design are the smallest size; a stronger one keeps the
# edges at the buffers below it within the clock slew limit.
# Only the RTL's own gates are made stronger: each of these drives a
# branch of the tree, while a gate of synthesis drives a few registers.
foreach inst [$block getInsts] {
    if {![regexp $clock_gate_resized [$inst getName]]} continue
    if {[regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        $inst swapMaster [[ord::get_db] findMaster [format $clock_gate_cell $flavour]]
    }
}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
create_ndr -name $clock_trunk_ndr {*}[dict_args $clock_trunk_rule]

set_cts_config -buf_list $clock_buffers -root_buf $clock_root_cell -distance_between_buffers $clock_buffer_distance
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
report_cts

# ============================================================================
# Memories onto the register tree
# ============================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return "NULL"
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf buffer drives register clock pins and has no clock gate above it
proc ungated_leaf {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} { return 0 }
    set registers 0
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} { return 0 }
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return 0 }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc clock_port_of {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Each memory gets two strong buffers of its own, fed from the net two
# levels above the nearest ungated leaf buffer: one halfway, one at its
# clock pin. It is then clocked as many buffers down as the registers
# around it. Fed from the level of the leaves, the far bucket memories saw
# edges over 80 ps through the long wire; one buffer for two memories is
# too slow at the slow corner.
set leaves {}
foreach inst [$block getInsts] {
    if {[ungated_leaf $inst]} { lappend leaves $inst }
}

proc add_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Memories by the net that feeds them
set feeds {}
foreach entry $memory_clocks {
    lassign $entry memory clock_net
    lassign [centre_of [[$memory findITerm clk] getBBox]] px py
    set best ""
    foreach leaf $leaves {
        if {[clock_port_of $leaf] ne $clock_net} continue
        lassign [centre_of [$leaf getBBox]] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    if {$best eq ""} { error "cts: no ungated leaf of $clock_net near [$memory getName]" }
    set leaf [lindex $best 1]
    set above [[driver_of [[$leaf findITerm A] getNet]] getInst]
    if {[$above findITerm A] eq "NULL"} { error "cts: leaf [$leaf getName] hangs on no buffer" }
    set feed [[$above findITerm A] getNet]
    dict lappend feeds [$feed getName] [list $memory $px $py]
    puts [format "cts: %s fed two levels above leaf %s, %.1f um away" \
        [$memory getName] [$leaf getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Memories on one feed share the buffer halfway, whose net the feed's
# driver, made strong, reaches out to.
set index 0
dict for {feed_name members} $feeds {
    set feed [$block findNet $feed_name]
    set driver [[driver_of $feed] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster $memory_clock_cell]
    }
    lassign [centre_of [$driver getBBox]] fx fy
    set gx 0.0
    set gy 0.0
    foreach member $members {
        set gx [expr {$gx + [lindex $member 1] / double([llength $members])}]
        set gy [expr {$gy + [lindex $member 2] / double([llength $members])}]
    }
    set middle [add_clock_buffer memory_clock_feed_$index $memory_clock_cell $feed \
        [expr {($fx + $gx) / 2.0}] [expr {($fy + $gy) / 2.0}]]
    foreach member $members {
        lassign $member memory px py
        set name [string map {. _ \\ {} [ {} ] {}} [$memory getName]]
        [$memory findITerm clk] connect [add_clock_buffer ${name}_clock $memory_clock_cell $middle $px $py]
    }
    incr index
}

# ============================================================================
# Trunk rule
# ============================================================================
# Besides the layer range the trunk nets get wider wires at twice the
# spacing.
set trunk_nets [trunk_nets]
foreach net $trunk_nets { assign_ndr -ndr $clock_trunk_ndr -net [$net getName] }
puts "cts: [llength $trunk_nets] trunk nets on $clock_trunk_layers with rule $clock_trunk_ndr"

# ============================================================================
# Port budgets after the tree
# ============================================================================
# The SDC measures the port budgets from the registers' mean clock arrival
# once the tree is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Scan chains along the tree
# ============================================================================
# Ordered once the clocks propagate, since the order reads their arrivals
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Repair
# ============================================================================
# Setup repair can leave slow edges behind it, so the limits are repaired
# again before hold.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_design
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $repair_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
}
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators

write_stage cts
write_verilog $build_dir/cts.v
stage_end cts
