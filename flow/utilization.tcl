# ----------------------------------------------------------------------------
# utilization.tcl  Utilization of the L-shaped core
# ----------------------------------------------------------------------------
# Cells, taps and macros over the die's L of 48,092 um2. The core stops one
# row short at the south edge and at the north edge of the west leg, and four
# rows short below the notch, so it is 250 um2 (0.52% of the L) smaller.

# getPoints gives a point vector in OpenROAD and {x y} pairs in the router
proc polygon_area {polygon} {
    set points [$polygon getPoints]
    if {![catch {$points size} count]} {
        set pairs {}
        for {set i 0} {$i < $count} {incr i} {
            lappend pairs [list [[$points get $i] getX] [[$points get $i] getY]]
        }
        set points $pairs
    }
    set count [llength $points]
    set area 0.0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        set area [expr {$area + double($ax) * $by - double($bx) * $ay}]
    }
    expr {abs($area) / 2.0}
}

# Returns {utilization core_um2 cells_um2 taps_um2 macros_um2}
proc l_core_utilization {} {
    set block [ord::get_db_block]
    set dbu2 [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
    set core [expr {[polygon_area [$block getDieAreaPolygon]] / $dbu2}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
        switch -glob [$master getType] {
            BLOCK*         { set macros [expr {$macros + $area}] }
            CORE_WELLTAP   { set taps [expr {$taps + $area}] }
            CORE_SPACER    -
            CORE_ANTENNACELL {}
            default        { set cells [expr {$cells + $area}] }
        }
    }
    list [expr {($cells + $taps + $macros) / $core}] $core $cells $taps $macros
}

if {[info exists ::env(UTIL_DEF)]} {
    source [file join [file dirname [info script]] settings.tcl]
    foreach lef $lefs { read_lef $lef }
    read_def $::env(UTIL_DEF)
    lassign [l_core_utilization] share core cells taps macros
    puts [format "utilization %.2f%% of the L core %.1f um2: cells %.1f, taps %.1f, macros %.1f um2" \
        [expr {100 * $share}] $core $cells $taps $macros]
}
