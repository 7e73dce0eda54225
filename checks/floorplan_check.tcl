# ----------------------------------------------------------------------------
# floorplan_check.tcl  Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -exit checks/floorplan_check.tcl, with CHECK_DEF (the placed DEF)
# and optionally CHECK_SETTINGS and CHECK_SDC. Exits 1 on any failure.

set root [file dirname [file dirname [file normalize [info script]]]]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root/flow/settings.tcl"}]
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/constraints/func.sdc $root/constraints/shift.sdc"}]
set failures 0

proc verdict {item ok detail} {
    puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# Cells, taps and macros of a DEF by its component masters, in um2
proc def_cell_area {path} {
    set channel [open $path]
    set inside 0
    set area 0.0
    set dbu2 [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} { close $channel; error "$path: unknown master $name" }
            if {[$master getType] in {CORE_SPACER}} continue
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu2}]
        }
    }
    close $channel
    return $area
}

proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

proc run_checks {} {
    global settings_file sdc_files root
    source $settings_file
    foreach lef $lefs { read_lef $lef }
    read_def $::env(CHECK_DEF)
    source $root/flow/utilization.tcl
    set block [ord::get_db_block]
    set tolerance 0.5

    # ==========================================================================
    # Outline
    # ==========================================================================
    set die [$block getDieArea]
    set width  [um [$die xMax]]
    set height [um [$die yMax]]
    # getPoints gives a point vector in OpenROAD and {x y} pairs in the router
    set points [[$block getDieAreaPolygon] getPoints]
    if {![catch {$points size} count]} {
        set pairs {}
        for {set i 0} {$i < $count} {incr i} {
            lappend pairs [list [[$points get $i] getX] [[$points get $i] getY]]
        }
        set points $pairs
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [um [lindex $point 0]]
        lappend ys [um [lindex $point 1]]
    }
    set inner_x [lsort -real -unique $xs]
    set inner_y [lsort -real -unique $ys]
    set is_l [expr {[llength $inner_x] == 3 && [llength $inner_y] == 3}]
    set leg_w [lindex $inner_x 1]
    set leg_h [lindex $inner_y 1]
    set notch_ok 0
    if {$is_l} {
        # The reflex corner must sit at (leg_w, leg_h) with the notch at the north-east
        foreach x $xs y $ys {
            if {abs($x - $leg_w) < 1e-3 && abs($y - $leg_h) < 1e-3} {
                set notch_ok 1
            }
        }
        set notch_ok [expr {$notch_ok && [lsearch -real $xs $width] >= 0}]
    }
    verdict outline [expr {$is_l && $notch_ok}] [format "box %.2f x %.2f, notch %.2f x %.2f at the north-east" \
        $width $height [expr {$width - $leg_w}] [expr {$height - $leg_h}]]

    # The outline is judged on the netlist as frozen, before placement
    # repair: the stage before placement, read in a block of its own.
    lassign [l_core_utilization] placed core cells taps macros
    set frozen_def [expr {[info exists ::env(CHECK_FROZEN_DEF)] ? $::env(CHECK_FROZEN_DEF) : [file join [file dirname $::env(CHECK_DEF)] pdn.def]}]
    set frozen [expr {[def_cell_area $frozen_def] / $core}]
    verdict utilization [expr {abs($frozen - $target_util) <= $util_tolerance}] \
        [format "%.1f%% of the L core (%.0f um2) before placement, target %.0f%% within %.0f points" \
            [expr {100 * $frozen}] $core [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]
    verdict placed_util [expr {$placed <= $target_util + $util_growth}] \
        [format "%.1f%% placed, at most %.0f%% with repair" [expr {100 * $placed}] [expr {100 * ($target_util + $util_growth)}]]

    # ==========================================================================
    # Memories
    # ==========================================================================
    set big   {}
    set small {}
    set all_macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq [lindex $ram_masters 0]} { lappend big $inst }
        if {$master eq [lindex $ram_masters 1]} { lappend small $inst }
        if {[[$inst getMaster] isBlock]} { lappend all_macros $inst }
    }
    verdict macro_count [expr {[llength $big] == 4 && [llength $small] == 4}] \
        "[llength $big] x [lindex $ram_masters 0], [llength $small] x [lindex $ram_masters 1]"

    set legal 1
    set notes {}
    foreach inst $all_macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set legal 0; lappend notes "[$inst getName] not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            set legal 0; lappend notes "[$inst getName] outside the die"
        }
        if {[um [$box xMax]] > $leg_w + 1e-3 && [um [$box yMax]] > $leg_h + 1e-3} {
            set legal 0; lappend notes "[$inst getName] in the notch"
        }
        foreach other $all_macros {
            if {$other eq $inst} continue
            set b [$other getBBox]
            if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
                set legal 0; lappend notes "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    verdict macro_legal $legal [expr {$legal ? "inside the L, fixed, no overlap" : [join [lsort -unique $notes] ", "]}]

    # Pins of the memories lie on the west edge in R0: R0 and MX keep them
    # west, R180 and MY turn them east. R180 and MX put address and control
    # at the south end.
    set pins_east {R180 MY}
    set addr_south {R180 MX}
    set ok 1
    set notes {}
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $big]
    foreach inst $by_x {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $leg_w + 1e-3} { set ok 0; lappend notes "[$inst getName] outside the west leg" }
        if {abs([um [$box yMax]] - $height) > $tolerance} { set ok 0; lappend notes "[$inst getName] not flush north" }
        if {[$inst getOrient] ni $addr_south} { set ok 0; lappend notes "[$inst getName] address end not south ([$inst getOrient])" }
    }
    foreach {west east} $by_x {
        if {[$west getOrient] ni $pins_east || [$east getOrient] in $pins_east} {
            set ok 0; lappend notes "pins of [$west getName] and [$east getName] do not face their channel"
        }
    }
    if {[llength $by_x] == 4} {
        foreach inst [lrange $by_x 0 1] {
            if {![string match -nocase *link* [$inst getName]]} { set ok 0; lappend notes "[$inst getName] stands in the link pair" }
        }
    }
    verdict macro_banks $ok [expr {$ok ? "west leg, flush north, pairs facing their channels, address south, link pair west" : [join $notes ", "]}]

    set ok 1
    set notes {}
    foreach inst $small {
        set box [$inst getBBox]
        set in_leg [expr {[um [$box xMin]] >= $leg_w - 1e-3 && [um [$box yMax]] <= $leg_h + 1e-3}]
        set flush [expr {[um [$box yMin]] <= $tolerance || abs([um [$box xMax]] - $width) <= $tolerance}]
        if {!$in_leg || !$flush} { set ok 0; lappend notes "[$inst getName] not flush with an outer edge of the south-east leg" }
    }
    verdict macro_buckets $ok [expr {$ok ? "south-east leg, flush with an outer edge" : [join $notes ", "]}]

    # ==========================================================================
    # Halos and taps
    # ==========================================================================
    set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
    set intruders {}
    set covered 0
    foreach inst $all_macros {
        set box [$inst getBBox]
        foreach blockage [$block getBlockages] {
            set b [$blockage getBBox]
            if {[$b xMin] <= [$box xMin] - $halo && [$b yMin] <= [$box yMin] - $halo && [$b xMax] >= [$box xMax] + $halo && [$b yMax] >= [$box yMax] + $halo} {
                incr covered
                break
            }
        }
    }
    set taps_by_row {}
    set cells_by_row {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        foreach macro $all_macros {
            set m [$macro getBBox]
            if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
                lappend intruders [$inst getName]
            }
        }
        set row [$box yMin]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$master getType] eq "CORE_WELLTAP"} { dict lappend taps_by_row $row $centre } else { dict lappend cells_by_row $row $centre }
    }
    verdict halos [expr {$covered == [llength $all_macros] && [llength $intruders] == 0}] \
        "$covered of [llength $all_macros] macros with a keep-out of $macro_halo um, [llength $intruders] cells inside: [lrange $intruders 0 4]"

    set reach [expr {30.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set far {}
    set bare_rows 0
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {![dict exists $taps_by_row $y]} { incr bare_rows }
    }
    dict for {row centres} $cells_by_row {
        set taps [expr {[dict exists $taps_by_row $row] ? [dict get $taps_by_row $row] : {}}]
        foreach centre $centres {
            set best inf
            foreach tap $taps { set best [expr {min($best, abs($tap - $centre))}] }
            if {$best > $reach} { lappend far $row }
        }
    }
    verdict taps [expr {$bare_rows == 0 && [llength $far] == 0}] \
        "$bare_rows rows without a tap, [llength $far] cells over 30 um from a tap in their row"

    # ==========================================================================
    # Pins
    # ==========================================================================
    set sides {
        west  {cmd_*}
        south {axi_* tick_toggle clk axi_clk rst_n axi_rst_n scan_*}
        notch_north {evt_*}
        notch_east  {crd_*}
    }
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        dict for {edge patterns} $sides {
            foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
        }
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $side {
            west        { set ok [expr {$x < $tolerance}] }
            south       { set ok [expr {$y < $tolerance}] }
            notch_north { set ok [expr {abs($y - $leg_h) < $tolerance && $x > $leg_w}] }
            notch_east  { set ok [expr {abs($x - $leg_w) < $tolerance && $y > $leg_h}] }
            default     { set ok 0 }
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M2 M3 M4 M5 M6 M7}} { set ok 0 }
        if {!$ok} { lappend misplaced "$name ($layer [format %.2f,%.2f $x $y])" }
        incr counted
    }
    verdict pin_sides [expr {[llength $misplaced] == 0}] "$counted pins, misplaced: [lrange $misplaced 0 5]"

    # ==========================================================================
    # Routing layers
    # ==========================================================================
    lassign [split $signal_layers -] low high
    set supply_seen {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} { lappend supply_seen [[$wire getTechLayer] getName] }
            }
        }
    }
    set supply_seen [lsort -unique $supply_seen]
    set mesh_ok [expr {"M8" in $supply_seen && "M9" in $supply_seen}]
    verdict layers [expr {$high eq "M7" && $supply_layers eq {M8 M9} && $mesh_ok}] \
        "signals $signal_layers, supply on $supply_layers, supply wires on $supply_seen"

    # ==========================================================================
    # Scan chains
    # ==========================================================================
    proc driver_of {net} {
        if {$net eq "NULL"} { return "NULL" }
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
        return "NULL"
    }
    # Repair may put buffers and inverters anywhere along a chain, and each
    # chain end passes the AND with scan_mode on its pin A
    proc is_repeater {inst} {
        regexp {^(BUF|INV|CKINV|HB|AND2)} [[$inst getMaster] getName]
    }
    proc scan_source {net} {
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $driver }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return "NULL"
    }
    proc head_port {net} {
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return "" }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return ""
    }
    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set input [$cell findITerm CLK]
            if {$input eq "NULL"} { set input [$cell findITerm A] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        return ""
    }
    proc port_fed {inst} {
        set net [[$inst findITerm D] getNet]
        for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} { return 1 }
            set driver [driver_of $net]
            if {$driver eq "NULL"} { return 0 }
            set input [[$driver getInst] findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        return 0
    }

    set scan_total 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_total }
    }
    set plain_flops 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} { incr plain_flops }
    }

    set lengths {}
    set notes {}
    set seen 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set expected [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set last ""
        set visited {}
        while {1} {
            set driver [scan_source $net]
            if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} break
            set inst [$driver getInst]
            if {[dict exists $visited [$inst getName]]} { lappend notes "chain $chain loops"; break }
            dict set visited [$inst getName] 1
            if {$last eq ""} {
                set last $inst
                if {[port_fed $inst]} { lappend notes "chain $chain ends on synchronizer stage [$inst getName]" }
            }
            set domain [clock_port $inst]
            if {$domain ne $expected} { lappend notes "chain $chain holds [$inst getName] on $domain" }
            incr length
            set net [[$inst findITerm SI] getNet]
        }
        set head_ok 0
        set head [head_port $net]
        if {$head eq "scan_in\[$chain\]"} { set head_ok 1 }
        if {!$head_ok} { lappend notes "chain $chain does not start at scan_in\[$chain\]" }
        lappend lengths $length
        incr seen $length
    }
    set core_lengths [lrange $lengths 0 [expr {$scan_axi_chain - 1}]]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} { lappend notes "clk chains differ by $spread flops" }
    if {$seen != $scan_total} { lappend notes "[expr {$scan_total - $seen}] scan flops outside the chains" }
    if {$plain_flops} { lappend notes "$plain_flops flops without scan" }
    verdict scan_chains [expr {[llength $notes] == 0}] "lengths $lengths; [join [lrange $notes 0 5] {, }]"

    set flavours {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set total [tcl::mathop::+ {*}[dict values $flavours]]
    set slvt [expr {$total ? [dict get $flavours SL] / double($total) : 1.0}]
    verdict vt_share [expr {$slvt <= $slvt_max_share}] \
        [format "SLVT %.1f%% of %d cells, at most %.0f%%" [expr {100 * $slvt}] $total [expr {100 * $slvt_max_share}]]

    # ==========================================================================
    # Spares
    # ==========================================================================
    # Only for a layout whose settings name spare groups. The spare step's
    # list holds each spare with its master and its group's centre.
    if {[info exists spare_mix]} {
        set list_file [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : [file join [file dirname $::env(CHECK_DEF)] spares.tsv]}]
        set listed {}
        set centres {}
        set channel [open $list_file]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] group x y name master
            dict set listed $name [list $group $master]
            dict set centres $group [list $x $y]
        }
        close $channel

        set per_group {}
        foreach {master count tie} $spare_mix { dict incr per_group $master $count }
        foreach master $spare_ties { dict incr per_group $master }
        set groups [dict size $centres]

        set found {}
        set boxes {}
        foreach inst [$block getInsts] {
            if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
            dict set found [$inst getName] $inst
            set box [$inst getBBox]
            set group [scan $group %d]
            if {[dict exists $boxes $group]} {
                lassign [dict get $boxes $group] x0 y0 x1 y1
                dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }

        # Count by kind against the list and the settings. Repair may size a
        # spare flop, so any scan flop counts as the mix's flop.
        set flop_master [lindex [lsearch -inline -glob [dict keys $per_group] SDF*] 0]
        set counts {}
        dict for {name inst} $found {
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $flop_master ne ""} { set master $flop_master }
            dict incr counts $master
        }
        set notes {}
        dict for {master count} $per_group {
            set wanted [expr {$count * $groups}]
            set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
            if {$have != $wanted} { lappend notes "$have $master of $wanted" }
        }
        dict for {master count} $counts {
            if {![dict exists $per_group $master]} { lappend notes "$count $master not in the mix" }
        }
        set summary [join [lmap {master count} $counts { format "%d %s" $count [regsub {_ASAP7_75t_} $master _] }] ", "]
        verdict spare_count [expr {$groups > 0 && [llength $notes] == 0}] \
            "$groups groups, [dict size $found] cells: [expr {[llength $notes] ? [join [lrange $notes 0 5] {, }] : $summary}]"

        # Every spare of the list in place, with its master, fixed, and its
        # group where the spare step put it
        set notes {}
        dict for {name entry} $listed {
            lassign $entry group master
            if {![dict exists $found $name]} { lappend notes "$name removed"; continue }
            set inst [dict get $found $name]
            set have [[$inst getMaster] getName]
            if {[string match SDF* $master] ? ![string match SDF* $have] : $have ne $master} {
                lappend notes "$name is $have, was $master"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend notes "$name [$inst getPlacementStatus]" }
        }
        dict for {name inst} $found {
            if {![dict exists $listed $name]} { lappend notes "$name not in the list" }
        }
        dict for {group centre} $centres {
            if {![dict exists $boxes $group]} continue
            lassign [dict get $boxes $group] x0 y0 x1 y1
            lassign $centre x y
            if {abs([um [expr {($x0 + $x1) / 2.0}]] - $x) > 0.01 || abs([um [expr {($y0 + $y1) / 2.0}]] - $y) > 0.01} {
                lappend notes [format "group %d moved to %.2f %.2f um" $group [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
            }
        }
        verdict spare_kept [expr {[dict size $listed] > 0 && [llength $notes] == 0}] \
            "[dict size $listed] listed in [file tail $list_file]: [expr {[llength $notes] ? [join [lrange $notes 0 5] {, }] : {every one in place with its master, fixed}}]"

        # Every fourth site of every row, clear of the hard blockages, against
        # the nearest group centre (Manhattan)
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set hard {}
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
        }
        set centre_list {}
        dict for {group box} $boxes {
            lassign $box x0 y0 x1 y1
            lappend centre_list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
        }
        set worst 0.0
        set where {0 0}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set spans [list [list [$box xMin] [$box xMax]]]
            foreach b $hard {
                if {[$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax]} continue
                set kept {}
                foreach span $spans {
                    lassign $span x0 x1
                    if {[$b xMax] <= $x0 || [$b xMin] >= $x1} { lappend kept $span; continue }
                    if {[$b xMin] > $x0} { lappend kept [list $x0 [$b xMin]] }
                    if {[$b xMax] < $x1} { lappend kept [list [$b xMax] $x1] }
                }
                set spans $kept
            }
            foreach span $spans {
                lassign $span x0 x1
                for {set x $x0} {$x <= $x1} {incr x [expr {4 * [[$row getSite] getWidth]}]} {
                    set best inf
                    foreach {cx cy} $centre_list {
                        set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
                    }
                    if {$best > $worst} { set worst $best; set where [list $x $y] }
                }
            }
        }
        verdict spare_reach [expr {[llength $centre_list] && $worst <= $spare_reach * $dbu}] \
            [format "every row site within %.2f um of a group centre (worst at %.1f %.1f um), at most %.2f um" \
                [um $worst] [um [lindex $where 0]] [um [lindex $where 1]] $spare_reach]

        # Tie-offs: logic spares take every input from a tie cell and drive
        # nothing; the flop takes D low, SE from scan_en and the core clock.
        # Repair buffers scan_en about sixteen levels deep, with inverter
        # pairs, so SE is traced further than a chain link.
        proc spare_port_of {net} {
            set inversions 0
            for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
                foreach bterm [$net getBTerms] { return [list [$bterm getName] [expr {$inversions % 2}]] }
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName] -> kind]} break
                if {$kind eq "INV"} { incr inversions }
                set net [[[$driver getInst] findITerm A] getNet]
            }
            return {}
        }
        # A metal-only ECO joins spares on purpose: those it names in
        # CHECK_SPARES_USED are left out here, and spare_kept still holds
        # them to their masters and places.
        set used {}
        if {[info exists ::env(CHECK_SPARES_USED)]} {
            set channel [open $::env(CHECK_SPARES_USED)]
            while {[gets $channel line] >= 0} {
                if {[llength $line]} { dict set used [lindex $line 0] 1 }
            }
            close $channel
            if {![dict size $used]} { error "no spares read from $::env(CHECK_SPARES_USED)" }
            dict for {name -} $used {
                if {![dict exists $found $name]} { error "used spare $name is not in the layout" }
            }
        }
        set notes {}
        dict for {name inst} $found {
            set master [[$inst getMaster] getName]
            if {[string match TIE* $master] || [dict exists $used $name]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {[string match SDF* $master]} continue
                    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                        lappend notes "$name/$pin drives [$net getName]"
                    }
                    continue
                }
                if {![$iterm isInputSignal]} continue
                set driver [driver_of $net]
                set tie [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
                if {[string match SDF* $master]} {
                    switch $pin {
                        D   { set ok [string match TIELO* $tie] }
                        SE  { set ok [expr {[spare_port_of $net] eq [list $spare_scan_enable 0]}] }
                        CLK { set ok [expr {[clock_port $inst] eq $spare_clock}] }
                        default { set ok 1 }
                    }
                } else {
                    set ok [string match TIE* $tie]
                }
                if {!$ok} { lappend notes "$name/$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}]" }
            }
        }
        set unused [expr {[dict size $used] ? ", [dict size $used] joined by the ECO left out" : ""}]
        verdict spare_ties [expr {[dict size $found] > 0 && [llength $notes] == 0}] \
            [expr {[llength $notes] ? "[llength $notes] pins: [join [lrange $notes 0 5] {, }]" : "logic inputs on tie cells, outputs open, flops on $spare_clock, $spare_scan_enable and a tie-low D$unused"}]
    }

    # ==========================================================================
    # Constraints
    # ==========================================================================
    # A grade's constraints source the shared ones, so each file is read with
    # its sources in line
    foreach sdc $sdc_files {
        set text [exec python3 $root/flow/sdc_flatten.py $sdc]
        set found {}
        foreach line [split $text \n] {
            if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*(\[get_lib_cells.*)?$} $line -> edge kind value target]} {
                dict set found "$edge $kind [expr {$target eq {} ? {design} : {memories}}]" $value
            }
        }
        set wanted {{late cell_delay design} 1.092 {late net_delay design} 1.05
                    {early cell_delay design} 0.95 {early net_delay design} 0.95
                    {late cell_delay memories} 1.15 {early cell_delay memories} 0.90}
        set missing {}
        dict for {key value} $wanted {
            if {![dict exists $found $key]} { lappend missing $key; continue }
            set given [dict get $found $key]
            if {[lindex $key 0] eq "late" ? $given < $value : $given > $value} { lappend missing "$key $given" }
        }
        verdict derates [expr {[llength $missing] == 0}] "[file tail $sdc]: [expr {[llength $missing] ? "missing or weak: $missing" : "aging and memory derates present"}]"
    }
}

if {[catch run_checks message]} {
    puts "FAIL check        could not run: $message"
    exit 1
}
puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
