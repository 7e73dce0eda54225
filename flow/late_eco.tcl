# ----------------------------------------------------------------------------
# late_eco.tcl  Release 1.1 ECO on the routed layout of 1.0
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start late_eco

set base_db     $::env(ECO_BASE_DB)
set points_file $::env(ECO_POINTS)
set patch_file  $::env(ECO_PATCH)

read_corners $repair_corners
read_db $base_db
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_values
set_dont_use $dont_use

set block [ord::get_db_block]
source $points_file

proc point_net {key} {
    set net [[ord::get_db_block] findNet [lindex [dict get $::late_eco_points $key] 0]]
    if {$net eq "NULL"} { error "late_eco: no net for $key" }
    return $net
}

# ============================================================================
# Start state
# ============================================================================
# Every cell of 1.0 with its master and place, fill aside, to prove after
# placement that none of them moved
set before {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "late_eco: [dict size $before] cells in the start layout"

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts [format "late_eco: start worst setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# The global router takes the settings of the 1.0 route and routes the
# nets that change between its start and end.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
if {[llength [info procs hold_net_layers]]} {
    hold_net_layers [trunk_nets] $clock_trunk_layers
}
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# ============================================================================
# Patch netlist
# ============================================================================
# One gate-level module: its ports, wires and cells with their pin nets
set channel [open $patch_file]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} { error "late_eco: the patch netlist has assignments" }

set patch_cells {}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim [string trimleft [string trim $net] \\]]
    }
    lappend patch_cells [list $master [string trimleft $name \\] $pins]
}
set listed [regexp -all -line {^\s*\w+_ASAP7_75t_\w+\s} $text]
if {[llength $patch_cells] != $listed} { error "late_eco: [llength $patch_cells] of $listed patch cells read" }
puts "late_eco: [llength $patch_cells] cells in the patch"

# Port bits of the patch and the nets of the layout they stand for
set port_nets {}
for {set q 0} {$q < 16} {incr q} {
    dict set port_nets "clk_queue\[$q\]" [point_net clock$q]
    dict set port_nets "valid_n\[$q\]"   [point_net valid$q]
}
for {set bit 0} {$bit < 32} {incr bit} {
    dict set port_nets "now_n\[$bit\]" [point_net now$bit]
}
for {set source 0} {$source < 3} {incr source} {
    for {set bit 0} {$bit < 2} {incr bit} {
        dict set port_nets "fill${source}_n\[$bit\]" [point_net fill${source}_$bit]
    }
    for {set bit 0} {$bit < 23} {incr bit} {
        dict set port_nets "head_due${source}_n\[$bit\]" [point_net head_due${source}_$bit]
    }
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_nets "head_queue_n\[$bit\]"   [point_net head_queue$bit]
    dict set port_nets "flight_queue_n\[$bit\]" [point_net flight_queue$bit]
}
dict set port_nets head_drain_n   [point_net head_drain]
dict set port_nets flight_n       [point_net flight]
dict set port_nets phase_n        [point_net phase]
dict set port_nets flight_drain_n [point_net flight_drain]

# ============================================================================
# Cut nets
# ============================================================================
# The driver of each late and due net moves to a new net, which the patch
# reads; the patch's output then drives the old net and all its loads.
proc cut_net {net new_name} {
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} { error "late_eco: [$net getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set cut [odb::dbNet_create [ord::get_db_block] $new_name]
    $cut setSigType SIGNAL
    $driver disconnect
    $driver connect $cut
    return $cut
}

set cut_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [point_net late$bit]
    dict set port_nets "late_out\[$bit\]" $net
    dict set port_nets "late_in\[$bit\]"  [cut_net $net eco_late_in_$bit]
    lappend cut_nets $net
}
for {set bit 0} {$bit < 12} {incr bit} {
    set net [point_net due$bit]
    dict set port_nets "due_out\[$bit\]" $net
    dict set port_nets "due_in\[$bit\]"  [cut_net $net eco_due_in_$bit]
    lappend cut_nets $net
}

# ============================================================================
# Patch cells
# ============================================================================
# Registers take the RTL's names in the expiry stage, with their brackets
# escaped as the database holds those of 1.0; other cells and the patch's own
# nets are prefixed. Registers become scan flops, as those of 1.0 did after
# the floorplan, with SE on the scan enable net of the list register whose
# clock they take.
set added {}
set new_flops {}
foreach cell $patch_cells {
    lassign $cell master name pins
    set flop [regsub {^DFFHQNx1_} $master SDFHx1_]
    if {$flop ne $master} { set master $flop }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "late_eco: no master $master" }
    set inst_name [expr {[string match SDF* $master] ? "u_expire.[string map {[ \\[ ] \\]} $name]" : "eco_late_$name"}]
    set inst [odb::dbInst_create $block $lib_master $inst_name]
    dict for {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set net [$block findNet eco_late_$net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_late_$net_name]
                $net setSigType SIGNAL
            }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "late_eco: $master has no pin $pin" }
        $iterm connect $net
    }
    if {[string match SDF* $master]} {
        set clock [[$inst findITerm CLK] getNet]
        set enable {}
        foreach iterm [$clock getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [$iterm getInst] ne $inst} {
                set se [[$iterm getInst] findITerm SE]
                if {[$se getNet] ne "NULL"} { set enable [$se getNet]; break }
            }
        }
        if {$enable eq {}} { error "late_eco: no scan enable beside [$inst getName]" }
        [$inst findITerm SE] connect $enable
        lappend new_flops $inst
    }
    lappend added $inst
}
puts "late_eco: [llength $added] cells added"

# ============================================================================
# Placement
# ============================================================================
# Each new cell starts at the centre of the placed cells it connects to, in
# passes, and legalization then moves only new cells, onto sites that fill
# alone held.
remove_fillers

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[lsearch -exact $added $peer] >= 0 && ![dict exists $placed [$peer getName]]} continue
                lassign [cell_centre $peer] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added]} { error "late_eco: [expr {[llength $added] - [dict size $placed]}] cells without a place" }

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $state} { incr moved }
}
if {$moved} { error "late_eco: $moved cells of 1.0 moved or changed" }
puts "late_eco: new cells placed, no cell of 1.0 moved"

# ============================================================================
# Scan chains
# ============================================================================
# The chains of 1.0, traced from the scan inputs: from each flop's QN,
# through buffers, inverters and delay cells, to the next SI or the chain's
# output gate.
proc chain_next {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set members {}
    set next [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1} {
        set flop [[lindex $next 0] getInst]
        lappend members $flop
        set next [chain_next [[$flop findITerm QN] getNet]]
    }
    if {[llength $next] > 1} { error "late_eco: chain $chain forks after [[lindex $members end] getName]" }
    lappend chains $members
}

# The new flops join the chains of their clock, which end within one flop of
# each other: each goes after the nearest flop of a chain that still needs
# one, nearest pairs first.
set clk_chains {}
set total [llength $new_flops]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clock [[[[lindex $members 0] findITerm CLK] getNet] getName]
    if {[lsearch -exact [lmap net [clock_network clk] { $net getName }] $clock] < 0} continue
    lappend clk_chains $chain
    incr total [llength $members]
}
set size [expr {$total / [llength $clk_chains]}]
set extra [expr {$total % [llength $clk_chains]}]
set quota {}
foreach chain [lsort -command {apply {{a b} {expr {[llength [lindex $::chains $a]] - [llength [lindex $::chains $b]]}}}} $clk_chains] {
    set want [expr {$size + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} { incr extra -1 }
    dict set quota $chain [expr {$want - [llength [lindex $chains $chain]]}]
}
dict for {chain count} $quota {
    if {$count < 0} { error "late_eco: chain $chain is already longer than the balanced length" }
}

set nearest {}
foreach flop $new_flops {
    lassign [cell_centre $flop] fx fy
    foreach chain $clk_chains {
        set best {}
        foreach member [lrange [lindex $chains $chain] 0 end-1] {
            lassign [cell_centre $member] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $member] }
        }
        dict set nearest [$flop getName] $chain $best
    }
}
set stitched 0
set waiting $new_flops
while {[llength $waiting]} {
    set pick {}
    foreach flop $waiting {
        dict for {chain best} [dict get $nearest [$flop getName]] {
            if {[dict get $quota $chain] == 0} continue
            if {$pick eq {} || [lindex $best 0] < [lindex $pick 0]} { set pick [list [lindex $best 0] $flop $chain [lindex $best 1]] }
        }
    }
    lassign $pick distance flop chain member
    set next [chain_next [[$member findITerm QN] getNet]]
    if {[llength $next] != 1} { error "late_eco: no single SI after [$member getName]" }
    set successor [lindex $next 0]
    set link [$successor getNet]
    $successor disconnect
    [$flop findITerm SI] connect $link
    $successor connect [[$flop findITerm QN] getNet]
    dict incr quota $chain -1
    incr stitched
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
}
puts "late_eco: $stitched new flops stitched into [llength $clk_chains] chains"

# ============================================================================
# Routing
# ============================================================================
# The wires of every net on a new cell are routed anew: the cut nets, the
# tapped register outputs, the clock nets of the new registers and the
# patch's own nets.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "late_eco: [dict size $touched] nets routed anew, $rerouted of them from the start layout"

global_connect
global_route -end_incremental

filler_placement $fill_cells
check_placement -verbose
set layer_range [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $build_dir/late_eco_drc.rpt {*}$layer_range -verbose 1
for {set call 1} {$call < $route_calls && [route_violations $build_dir/late_eco_drc.rpt]} {incr call} {
    detailed_route -output_drc $build_dir/late_eco_drc.rpt {*}$layer_range -verbose 1
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
puts [format "late_eco: routed, worst setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# ============================================================================
# Repair
# ============================================================================
# Repair may size and buffer the patch and the nets that the ECO touched;
# every other cell and net of 1.0 is held as it is. It always runs, with the
# margins of the 1.0 route: the router reads hold about 10 ps more kindly
# than the sign-off, and the new chain links need slew repair.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
puts "late_eco: [regexp -all -line {\(VIOLATED\)} $limits] slew and load limits violated before repair"
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set patch_state {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set patch_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ============================================================================
# Area recovery
# ============================================================================
# The layout of 1.0 stands 24.7 um2 under the flow's placed-utilization
# limit, less than the patch and its repair take. Buffers and inverters of
# 1.0 off the clock tree are sized down in place, the largest saving first,
# until the cells fit under the limit with recovery_margin um2 to spare. A
# smaller size is kept only where the cell's output keeps
# recovery_setup_margin ps of setup slack, the slew at its loads stays
# within recovery_slew_limit ps (the constraints allow 100), no slew or load
# limit is newly broken and the worst hold slack stays at or above the worst of the
# repaired layout or hold_margin, whichever is lower; otherwise the next
# larger size is tried, and the cell keeps its own if none serves. Every
# net on a resized cell is routed anew.
set recovery_margin       2.0
set recovery_setup_margin 50.0
set recovery_slew_limit   85.0
source [file join [file dirname [info script]] utilization.tcl]
set limit_um2 [expr {($target_util + $util_growth) * [lindex [l_core_utilization] 1]}]

proc used_um2 {} {
    lassign [l_core_utilization] share core cells taps macros
    expr {$cells + $taps + $macros}
}

proc master_um2 {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Buffer and inverter masters by family (kind and threshold voltage), the
# fractional drives and delay cells aside, as the flow's own list bars them
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] - kind vt]} {
            dict lappend families $kind$vt $master
        }
    }
}

set clock_nets {}
foreach port $clock_ports {
    foreach net [clock_network $port] { dict set clock_nets [$net getName] 1 }
}

set candidates {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] - kind vt]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set on_clock 1 }
    }
    if {$on_clock} continue
    set area [master_um2 [$inst getMaster]]
    set smaller {}
    foreach master [dict get $families $kind$vt] {
        if {[master_um2 $master] < $area - 1e-6} { lappend smaller [list [master_um2 $master] $master] }
    }
    if {![llength $smaller]} continue
    set smaller [lmap pair [lsort -real -index 0 $smaller] { lindex $pair 1 }]
    lappend candidates [list [expr {$area - [master_um2 [lindex $smaller 0]]}] $inst $smaller]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# A mirrored cell keeps its origin when its master changes, so its lower-left
# corner, which is its place, is set back after the swap
proc resize_in_place {inst master location} {
    $inst swapMaster $master
    $inst setLocation {*}$location
}

proc worst_load_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
}

set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
set slew_count [sta::max_slew_violation_count]
set load_count [sta::max_capacitance_violation_count]
set start_um2  [used_um2]
set resized    {}
set recovered  0.0
set needed     [expr {$start_um2 - ($limit_um2 - $recovery_margin)}]
foreach candidate $candidates {
    if {$recovered >= $needed} break
    lassign $candidate - inst smaller
    set own [$inst getMaster]
    set pin [output_pin $inst]
    set loads [lmap iterm [[[$inst findITerm [get_property $pin name]] getNet] getITerms] {
        if {[$iterm isInputSignal]} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else continue
    }]
    set held [$inst isDoNotTouch]
    set location [$inst getLocation]
    $inst setDoNotTouch 0
    foreach master $smaller {
        resize_in_place $inst $master $location
        if {[get_property $pin slack_max] >= $recovery_setup_margin
            && [worst_load_slew $loads] <= $recovery_slew_limit
            && [sta::max_slew_violation_count] <= $slew_count
            && [sta::max_capacitance_violation_count] <= $load_count
            && [sta::worst_slack -min] >= $hold_floor} {
            set recovered [expr {$recovered + [master_um2 $own] - [master_um2 $master]}]
            dict set resized [$inst getName] [list [$own getName] [$master getName]]
            dict set before [$inst getName] [list [$master getName] [lindex [dict get $before [$inst getName]] 1]]
            break
        }
        resize_in_place $inst $own $location
    }
    $inst setDoNotTouch $held
}
if {$recovered < $needed} {
    puts [format "late_eco: area recovery found %.1f of %.1f um2" $recovered $needed]
}
puts [format "late_eco: %d cells of 1.0 sized down, %.1f um2 recovered, %.1f um2 of cells against a limit of %.1f" \
    [dict size $resized] $recovered [used_um2] $limit_um2]
set recovery_nets {}
dict for {name sizes} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set recovery_nets [$net getName] $net }
    }
}

# Buffers of the repair take the ECO's prefix too
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![dict exists $patch_state $name]} {
        $inst rename eco_late_repair_$name
    } elseif {[dict get $patch_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set repaired [$net getName] $net }
    }
}
dict for {name net} $repaired {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched $name $net
}
dict for {name net} $recovery_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched $name $net
}
puts "late_eco: repair touched [dict size $repaired] nets, area recovery [dict size $recovery_nets]"
global_route -end_incremental

foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build_dir/late_eco_drc.rpt {*}$layer_range -verbose 1
for {set call 1} {$call < $route_calls && [route_violations $build_dir/late_eco_drc.rpt]} {incr call} {
    detailed_route -output_drc $build_dir/late_eco_drc.rpt {*}$layer_range -verbose 1
}
extract_parasitics -ext_model_file $rcx_rules -for_timing

set moved 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $state} { incr moved }
}
if {$moved} { error "late_eco: $moved cells of 1.0 moved or changed" }
set count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { incr count }
}
set start_nets 0
dict for {name net} $touched {
    if {![string match eco_late_* $name] && ![string match eco_* $name]} { incr start_nets }
}
puts "late_eco: $count cells added, [dict size $touched] nets routed anew, $start_nets of them from 1.0"

write_stage eco
write_verilog $build_dir/eco.v

puts [format "late_eco: worst setup %.1f ps, hold %.1f ps, %d routing violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [route_violations $build_dir/late_eco_drc.rpt]]
report_checks -path_delay max -through [get_nets [lmap net $cut_nets { $net getName }]] -format end -group_path_count 5
report_checks -path_delay min -through [get_nets [lmap net $cut_nets { $net getName }]] -format end -group_path_count 5
stage_end late_eco
