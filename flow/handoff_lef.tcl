# ----------------------------------------------------------------------------
# handoff_lef.tcl  LEF abstract read back against the layout
# ----------------------------------------------------------------------------
# HANDOFF_LEF names the abstract and HANDOFF_DEF the routed layout. Prints a
# PASS or FAIL line for each item and exits 1 on any failure.

source [file join [file dirname [info script]] common.tcl]

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

proc box_text {box} {
    format "%s (%s %s) (%s %s)" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_key {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Area of the union of rectangles {x0 y0 x1 y1}, by strips between the
# distinct x edges
proc union_area {rects} {
    set xs [lsort -integer -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                set covered [expr {$covered + $y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                set covered [expr {$covered + $y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

proc clip {rect window} {
    lassign $rect x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    set rect [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
    lassign $rect x0 y0 x1 y1
    expr {$x0 < $x1 && $y0 < $y1 ? $rect : {}}
}

set failures 0
proc verdict {item ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item $text"
    if {!$ok} { incr ::failures }
}

# ============================================================================
# Layout and abstract
# ============================================================================
foreach lef $lefs { read_lef $lef }
read_lef $::env(HANDOFF_LEF)
read_def $::env(HANDOFF_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "no macro $top in $::env(HANDOFF_LEF)" }

# Die outline and notch from the layout
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    if {[llength $point] == 2} {
        lappend outline $point
    } else {
        lappend outline [list [$point getX] [$point getY]]
    }
}
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $die die_x0 die_y0 die_x1 die_y1
if {[llength $outline] != 6} { error "outline of [llength $outline] corners, expected the L of 6" }

# The notch is the corner of the bounding box that no outline point holds
set inner {}
foreach point $outline {
    lassign $point x y
    if {$x ni [list $die_x0 $die_x1] && $y ni [list $die_y0 $die_y1]} { set inner $point }
}
if {$inner eq ""} { error "no inner corner in the outline" }
lassign $inner notch_x notch_y
set corners [list [list $die_x0 $die_y0] [list $die_x0 $die_y1] [list $die_x1 $die_y0] [list $die_x1 $die_y1]]
foreach corner $corners {
    if {$corner ni $outline} { lassign $corner open_x open_y }
}
set notch [list [expr {min($notch_x, $open_x)}] [expr {min($notch_y, $open_y)}] [expr {max($notch_x, $open_x)}] [expr {max($notch_y, $open_y)}]]
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
lassign $notch nx0 ny0 nx1 ny1
set outline_area [expr {$die_area - ($nx1 - $nx0) * ($ny1 - $ny0)}]
puts "layout: die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um,\
    notch ([microns $nx0] [microns $ny0]) ([microns $nx1] [microns $ny1])"

# ============================================================================
# Size
# ============================================================================
set size_ok [expr {[$master getWidth] == $die_x1 - $die_x0 && [$master getHeight] == $die_y1 - $die_y0}]
verdict size $size_ok "abstract [microns [$master getWidth]] x [microns [$master getHeight]] um,\
    layout [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um"

# ============================================================================
# Notch
# ============================================================================
# No obstruction or pin shape of the abstract may reach into the notch
set in_notch {}
foreach box [$master getObstructions] {
    if {[clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch] ne ""} {
        lappend in_notch "OBS [box_text $box]"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch] ne ""} {
                lappend in_notch "[$mterm getName] [box_text $box]"
            }
        }
    }
}
verdict notch [expr {![llength $in_notch]}] \
    "[llength $in_notch] shapes in the notch[expr {[llength $in_notch] ? ": [join [lrange $in_notch 0 4] {, }]" : ""}]"

# Every layer that the abstract blocks must be blocked over the whole L,
# or the top could route through the block
set obstructions {}
foreach box [$master getObstructions] {
    set rect [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die]
    if {$rect ne ""} { dict lappend obstructions [[$box getTechLayer] getName] $rect }
}
set open_layers {}
dict for {layer rects} $obstructions {
    set covered 0
    foreach window [list [list $die_x0 $die_y0 $die_x1 $ny0] [list $die_x0 $ny0 $nx0 $die_y1] [list $nx1 $ny0 $die_x1 $die_y1] [list $nx0 $ny1 $nx1 $die_y1]] {
        set parts {}
        foreach rect $rects {
            set part [clip $rect $window]
            if {$part ne ""} { lappend parts $part }
        }
        set covered [expr {$covered + [union_area $parts]}]
    }
    if {$covered < $outline_area} {
        lappend open_layers [format "%s %.1f um2 open" $layer [expr {double($outline_area - $covered) / $dbu / $dbu}]]
    }
}
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
set unblocked {}
foreach layer $routing {
    if {![dict exists $obstructions $layer]} { lappend unblocked $layer }
}
verdict cover [expr {![llength $open_layers] && ![llength $unblocked]}] \
    "[dict size $obstructions] layers blocked over the L[expr {[llength $open_layers] ? ", [join $open_layers {, }]" : ""}][expr {[llength $unblocked] ? ", routing layers without obstruction: [join $unblocked { }]" : ""}]"

# ============================================================================
# Signal pins
# ============================================================================
set pins 0
set off {}
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend missing $name; continue }
    set layout {}
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend layout [box_key $box] } }
    set abstract {}
    foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend abstract [box_key $box] } }
    incr pins
    if {[lsort $layout] ne [lsort $abstract]} {
        lappend off "$name layout {[join [lsort $layout] {, }]} abstract {[join [lsort $abstract] {, }]}"
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend extra [$mterm getName] }
}
verdict pins [expr {![llength $off] && ![llength $missing] && ![llength $extra] && $pins}] \
    "$pins signal pins compared, [llength $off] off, [llength $missing] missing, [llength $extra] not in the layout[expr {[llength $off] ? ": [join [lrange $off 0 2] {; }]" : ""}]"

# ============================================================================
# Supply straps
# ============================================================================
# The top-layer straps of each supply net are the block's supply pins:
# every strap must stand in the abstract as a pin shape of its own net,
# and every supply pin shape on that layer must lie on a strap or a pin of
# the layout.
set strap_layer [lindex $supply_layers end]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set mterm [$master findMTerm $net_name]
    if {$net eq "NULL" || $mterm eq "NULL"} {
        verdict straps 0 "$net_name missing from the [expr {$net eq "NULL" ? "layout" : "abstract"}]"
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
            # Stripes are stored with their end extension, which the
            # abstract clips at the die edge
            lappend straps [clip [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $die]
        }
    }
    set bpins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend bpins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $strap_layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set lost {}
    foreach strap $straps {
        if {$strap ni $shapes} { lappend lost $strap }
    }
    set stray {}
    foreach shape $shapes {
        set held 0
        foreach other [concat $straps $bpins] {
            lassign $other x0 y0 x1 y1
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx0 >= $x0 && $sy0 >= $y0 && $sx1 <= $x1 && $sy1 <= $y1} { set held 1; break }
        }
        if {!$held} { lappend stray $shape }
    }
    set ok [expr {[llength $straps] && ![llength $lost] && ![llength $stray]}]
    set detail [format "%s: %d %s straps in the layout, %d pin shapes on %s in the abstract, %d straps not in the abstract, %d pin shapes off the straps" \
        $net_name [llength $straps] $strap_layer [llength $shapes] $strap_layer [llength $lost] [llength $stray]]
    if {[llength $lost]} { append detail "; first not in the abstract: [lindex $lost 0]" }
    if {[llength $stray]} { append detail "; first off the straps: [lindex $stray 0]" }
    verdict straps $ok $detail
}

puts [expr {$failures ? "handoff lef: $failures items failed" : "handoff lef: all passed"}]
exit [expr {$failures ? 1 : 0}]
