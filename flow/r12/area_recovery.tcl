# ----------------------------------------------------------------------------
# area_recovery.tcl  Buffers sized down where slack and slew allow
# ----------------------------------------------------------------------------

proc master_um2 {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc used_um2 {} {
    lassign [l_core_utilization] share core cells taps macros
    expr {$cells + $taps + $macros}
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
}

proc worst_load_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
}

# A mirrored cell keeps its origin when its master changes, so its lower-left
# corner, which is its place, is set back after the swap
proc resize_in_place {inst master location} {
    $inst swapMaster $master
    $inst setLocation {*}$location
}

proc recover_area {target_um2 setup_margin slew_limit} {
    set block [ord::get_db_block]

    # Buffer and inverter masters by kind and threshold voltage, the
    # fractional drives and delay cells aside
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] - kind vt]} {
                dict lappend families $kind$vt $master
            }
        }
    }
    set clock_nets {}
    foreach port $::clock_ports {
        foreach net [clock_network $port] { dict set clock_nets [$net getName] 1 }
    }

    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] - kind vt]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set on_clock 1 }
        }
        if {$on_clock} continue
        set area [master_um2 [$inst getMaster]]
        # At most one step to half the area, so that a strong buffer on a
        # long wire does not become a weak one
        set smaller {}
        foreach master [dict get $families $kind$vt] {
            set size [master_um2 $master]
            if {$size < $area - 1e-6 && $size >= $::recovery_least_share * $area} { lappend smaller [list $size $master] }
        }
        if {![llength $smaller]} continue
        set smaller [lmap pair [lsort -real -index 0 $smaller] { lindex $pair 1 }]
        lappend candidates [list [expr {$area - [master_um2 [lindex $smaller 0]]}] $inst $smaller]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]

    set start_um2  [used_um2]
    set needed     [expr {$start_um2 - $target_um2}]
    set recovered  0.0
    set resized    0
    set tried      0
    foreach candidate $candidates {
        if {$recovered >= $needed} break
        lassign $candidate - inst smaller
        incr tried
        set own [$inst getMaster]
        set pin [output_pin $inst]
        set loads {}
        foreach iterm [[[$inst findITerm [get_property $pin name]] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
        }
        set location [$inst getLocation]
        foreach master $smaller {
            resize_in_place $inst $master $location
            if {[get_property $pin slack_max] >= $setup_margin && [worst_load_slew $loads] <= $slew_limit} {
                set recovered [expr {$recovered + [master_um2 $own] - [master_um2 $master]}]
                incr resized
                break
            }
            resize_in_place $inst $own $location
        }
    }
    puts [format "route: area recovery sized down %d of %d buffers tried, %.1f um2 of %.1f needed" \
        $resized $tried $recovered $needed]
}
