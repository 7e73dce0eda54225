# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups, placed and fixed after global placement
# ----------------------------------------------------------------------------

# Intervals {x0 x1} less the interval [cut0, cut1)
proc spare_cut {intervals cut0 cut1} {
    set kept {}
    foreach interval $intervals {
        lassign $interval x0 x1
        if {$cut1 <= $x0 || $cut0 >= $x1} { lappend kept $interval; continue }
        if {$cut0 > $x0} { lappend kept [list $x0 $cut0] }
        if {$cut1 < $x1} { lappend kept [list $cut1 $x1] }
    }
    return $kept
}

# Spans of each row as a dict of row index to {y0 y1 orient x_origin site
# {{x0 x1} ..}}, less the rectangles given as {x0 y0 x1 y1}
proc spare_row_spans {rectangles} {
    set spans {}
    set index 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set intervals [list [list [$box xMin] [$box xMax]]]
        foreach rectangle $rectangles {
            lassign $rectangle rx0 ry0 rx1 ry1
            if {$ry1 <= $y0 || $ry0 >= $y1} continue
            set intervals [spare_cut $intervals $rx0 $rx1]
        }
        dict set spans $index [list $y0 $y1 [$row getOrient] [$box xMin] [[$row getSite] getWidth] $intervals]
        incr index
    }
    return $spans
}

# Die edges as segments {x0 y0 x1 y1}
proc spare_die_edges {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    if {![catch {$points size} count]} {
        set pairs {}
        for {set i 0} {$i < $count} {incr i} {
            lappend pairs [list [[$points get $i] getX] [[$points get $i] getY]]
        }
        set points $pairs
    }
    set edges {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        lappend edges [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
    return $edges
}

# Where a group of the given width stands nearest to (px, py): {distance
# row x}, or {} if no span within radius fits it
proc spare_site_near {spans px py width radius} {
    set best {}
    dict for {index span} $spans {
        lassign $span y0 y1 orient origin site intervals
        set dy [expr {abs(($y0 + $y1) / 2 - $py)}]
        if {$dy > $radius} continue
        foreach interval $intervals {
            lassign $interval x0 x1
            # site grid of the row
            set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
            set x1 [expr {$origin + int(floor(($x1 - $origin) / double($site))) * $site}]
            if {$x1 - $x0 < $width} continue
            set x [expr {$px - $width / 2}]
            set x [expr {$origin + int(round(($x - $origin) / double($site))) * $site}]
            set x [expr {max($x0, min($x, $x1 - $width))}]
            set distance [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $index $x]
            }
        }
    }
    return $best
}

# Every fourth site of every row, clear of hard blockages, as x y pairs
proc spare_samples {} {
    set hard {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set samples {}
    dict for {index span} [spare_row_spans $hard] {
        lassign $span y0 y1 orient origin site intervals
        set y [expr {($y0 + $y1) / 2}]
        foreach interval $intervals {
            lassign $interval x0 x1
            for {set x $x0} {$x <= $x1} {incr x [expr {4 * $site}]} { lappend samples $x $y }
        }
    }
    return $samples
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    # ========================================================================
    # Free spans
    # ========================================================================
    # Groups keep off the hard blockages around the memories by a margin,
    # off every die edge, where the port cells stand, and off fixed cells.
    set halo_margin [expr {round($::spare_halo_margin * $dbu)}]
    set edge_margin [expr {round($::spare_edge_margin * $dbu)}]
    set keep_out {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo_margin}] [expr {[$box yMin] - $halo_margin}] \
            [expr {[$box xMax] + $halo_margin}] [expr {[$box yMax] + $halo_margin}]]
    }
    foreach edge [spare_die_edges] {
        lassign $edge x0 y0 x1 y1
        lappend keep_out [list [expr {$x0 - $edge_margin}] [expr {$y0 - $edge_margin}] \
            [expr {$x1 + $edge_margin}] [expr {$y1 + $edge_margin}]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spans [spare_row_spans $keep_out]

    # ========================================================================
    # Group contents
    # ========================================================================
    # Each cell as {kind master tie}; the tie level is the one of lower
    # leakage, and the flop is clocked and scanned as the registers are.
    lassign $::spare_ties tie_high_master tie_low_master
    set contents [list [list TIELO $tie_low_master -]]
    foreach {master count tie} $::spare_mix {
        regexp {^([A-Z]+[0-9]*)} $master -> kind
        for {set i 1} {$i <= $count} {incr i} { lappend contents [list ${kind}_$i $master $tie] }
    }
    lappend contents [list TIEHI $tie_high_master -]
    set width 0
    foreach item $contents {
        set master [$db findMaster [lindex $item 1]]
        if {$master eq "NULL"} { error "spares: no master [lindex $item 1]" }
        incr width [$master getWidth]
    }

    # ========================================================================
    # Group sites
    # ========================================================================
    # A staggered lattice: each site lies within one pitch of a lattice
    # point. Points that fall on a memory or an edge band are left out,
    # and the holes they leave are filled afterwards.
    set pitch [expr {round($::spare_pitch * $dbu)}]
    set reach [expr {round($::spare_reach * $dbu)}]
    set die [$block getDieArea]
    set groups {}
    set centres {}
    for {set j -1} {$j * $pitch <= [$die yMax] + $pitch} {incr j} {
        for {set i [expr {abs($j) % 2 - 2}]} {$i * $pitch <= [$die xMax] + $pitch} {incr i 2} {
            set px [expr {$pitch / 2 + $i * $pitch}]
            set py [expr {$pitch / 2 + $j * $pitch}]
            set site [spare_site_near $spans $px $py $width $pitch]
            if {$site eq ""} continue
            lassign $site distance index x
            lassign [dict get $spans $index] y0 y1
            set cx [expr {$x + $width / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            set crowded 0
            foreach {ox oy} $centres {
                if {abs($cx - $ox) + abs($cy - $oy) < $pitch} { set crowded 1; break }
            }
            if {$crowded} continue
            lappend groups [list $index $x]
            lappend centres $cx $cy
            dict set spans $index [lreplace [dict get $spans $index] 5 5 \
                [spare_cut [lindex [dict get $spans $index] 5] $x [expr {$x + $width}]]]
        }
    }

    # Holes: a group goes at the free place nearest the row site farthest
    # from every group, until every site is within the reach
    set samples [spare_samples]
    set nearest {}
    foreach {sx sy} $samples { lappend nearest inf }
    set pending $centres
    set filled 0
    while {1} {
        set updated {}
        foreach {sx sy} $samples best $nearest {
            foreach {cx cy} $pending {
                set best [expr {min($best, abs($sx - $cx) + abs($sy - $cy))}]
            }
            lappend updated $best
        }
        set nearest $updated
        set worst -1
        set where {}
        foreach {sx sy} $samples best $nearest {
            if {$best > $worst} { set worst $best; set where [list $sx $sy] }
        }
        if {$worst <= $reach || $filled >= $::spare_fill_limit} break
        lassign $where sx sy
        set site [spare_site_near $spans $sx $sy $width $reach]
        if {$site eq ""} { error [format "spares: no free place within %.1f um of the site at %.1f %.1f um" \
            $::spare_reach [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] }
        lassign $site distance index x
        lappend groups [list $index $x]
        dict set spans $index [lreplace [dict get $spans $index] 5 5 \
            [spare_cut [lindex [dict get $spans $index] 5] $x [expr {$x + $width}]]]
        lassign [dict get $spans $index] y0 y1
        set pending [list [expr {$x + $width / 2}] [expr {($y0 + $y1) / 2}]]
        lappend centres {*}$pending
        incr filled
    }
    if {$worst > $reach} {
        error [format "spares: a row site stands %.1f um from the nearest group, over %.1f um" \
            [expr {$worst / double($dbu)}] $::spare_reach]
    }

    # Groups within twice the reach of each site, which a change can draw on
    # through a group's buffer
    set within {}
    foreach {sx sy} $samples {
        set count 0
        foreach {cx cy} $centres {
            if {abs($sx - $cx) + abs($sy - $cy) <= 2 * $reach} { incr count }
        }
        lappend within $count
    }
    set within [lsort -integer $within]
    set fewest [lindex $within 0]
    set median [lindex $within [expr {[llength $within] / 2}]]

    # ========================================================================
    # Cells
    # ========================================================================
    set clock_net [[$block findBTerm $::spare_clock] getNet]
    set scan_net  [[$block findBTerm $::spare_scan_enable] getNet]
    set list [open $::build_dir/spares.tsv w]
    puts $list "group\tx_um\ty_um\tinstance\tmaster"
    set counts {}
    set number 0
    foreach group $groups {
        lassign $group index x
        lassign [dict get $spans $index] y0 y1 orient
        set prefix [format "spare_%03d" $number]
        set centre_x [expr {($x + $width / 2) / double($dbu)}]
        set centre_y [expr {($y0 + $y1) / 2 / double($dbu)}]
        set high [odb::dbNet_create $block ${prefix}_high]
        set low  [odb::dbNet_create $block ${prefix}_low]
        foreach item $contents {
            lassign $item kind master_name tie
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            switch -glob $kind {
                TIEHI { [$inst findITerm H] connect $high }
                TIELO { [$inst findITerm L] connect $low }
                SDF*  {
                    # Left free for the tree builder; the chains take SI and QN
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_net
                    [$inst findITerm CLK] connect $clock_net
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect [expr {$tie ? $high : $low}] }
                    }
                }
            }
            if {![string match SDF* $kind]} { $inst setDoNotTouch 1 }
            puts $list [format "%d\t%.3f\t%.3f\t%s\t%s" $number $centre_x $centre_y ${prefix}_$kind $master_name]
            dict incr counts $master_name
        }
        # Only once the group is wired: a dont_touch net takes no new pins
        $high setDoNotTouch 1
        $low setDoNotTouch 1
        incr number
    }
    close $list

    set total 0
    foreach {master count} $counts { incr total $count }
    puts [format "spares: %d groups (%d on the lattice, %d filling holes), %d cells, every row site within %.1f um of a group" \
        $number [expr {$number - $filled}] $filled $total [expr {$worst / double($dbu)}]]
    puts [format "spares: within %.1f um of a row site stand %d groups at the fewest, %d at the median" \
        [expr {2 * $reach / double($dbu)}] $fewest $median]
    dict for {master count} $counts { puts [format "spares: %5d %s" $count $master] }
}
