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
