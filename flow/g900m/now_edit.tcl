# ----------------------------------------------------------------------------
# now_edit.tcl  Release 1.4 netlist edit on the base's spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
stage_start now_edit

read_libraries
read_db $::env(ECO_BASE_DB)
source $::env(ECO_POINTS)

set block [ord::get_db_block]

# ============================================================================
# Patch netlist
# ============================================================================
# One gate-level module of spare kinds: its cells with their pin nets
set channel [open $::env(ECO_PATCH)]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} { error "now_edit: the patch netlist has assignments" }

set patch_cells {}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim [string trimleft [string trim $net] \\]]
    }
    lappend patch_cells [list $master [string trimleft $name \\] $pins]
}
set listed [regexp -all -line {^\s*\w+_ASAP7_75t_\w+\s} $text]
if {[llength $patch_cells] != $listed} { error "now_edit: [llength $patch_cells] of $listed patch cells read" }
puts "now_edit: [llength $patch_cells] cells in the patch"

# ============================================================================
# Spare cells
# ============================================================================
# Every spare of the base with its master, place and the tie nets on its
# inputs; a spare must be exactly as the base's spare step left it.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    dict set spares [$inst getName] $master
}
puts "now_edit: [dict size $spares] spare cells in the base"

proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return $net }
    }
    return ""
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Nets of the change
# ============================================================================
# Port nets of the patch: taps read a net of the base; at a cut, the
# driver of the base's net moves to a new net, which the patch reads, and
# the patch then drives the old net and all its loads.
set changed {}
set tapped {}
set port_nets {}
dict for {port net_name} $now_taps {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "now_edit: no net $net_name for $port" }
    dict set port_nets $port $net
    dict set changed $net_name $net
    dict set tapped $net_name $net
}
dict for {out_port cut} $now_cuts {
    lassign $cut in_port net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "now_edit: no net $net_name for $out_port" }
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} { error "now_edit: $net_name has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set cut_net [odb::dbNet_create $block now_eco_${in_port}]
    $cut_net setSigType SIGNAL
    $driver disconnect
    $driver connect $cut_net
    dict set port_nets $out_port $net
    dict set port_nets $in_port $cut_net
    dict set changed $net_name $net
    dict set changed [$cut_net getName] $cut_net
}

proc patch_net {name} {
    if {[dict exists $::port_nets $name]} { return [dict get $::port_nets $name] }
    set net [[ord::get_db_block] findNet now_eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] now_eco_$name]
        $net setSigType SIGNAL
    }
    dict set ::changed [$net getName] $net
    return $net
}

# Points of a patch cell: on a net of the base, the driver for an input of
# the cell and the loads for its output, and the spares already chosen for
# its neighbours in the patch. A cell that drives a cut net of the base
# stands by that net's loads alone, since its output joins the base's path
# to them, and a buffer by its driver alone, since it drives the long wire.
proc patch_points {master pins chosen} {
    set points {}
    set lib_master [[ord::get_db] findMaster $master]
    set drives_cut 0
    dict for {pin name} $pins {
        if {[dict exists $::now_cuts $name] && [[$lib_master findMTerm $pin] getIoType] ne "INPUT"} { set drives_cut 1 }
    }
    dict for {pin name} $pins {
        if {$name in {1'b0 1'b1}} continue
        set input [expr {[[$lib_master findMTerm $pin] getIoType] eq "INPUT"}]
        if {$drives_cut && $input} continue
        if {[string match BUF* $master] && !$input} continue
        if {[dict exists $::port_nets $name]} {
            foreach iterm [[dict get $::port_nets $name] getITerms] {
                if {[string match spare_* [[$iterm getInst] getName]]} continue
                if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    lappend points [cell_centre [$iterm getInst]]
                }
            }
        }
        dict for {cell spare} $chosen {
            if {$name in [dict get $::cell_nets $cell]} {
                lappend points [cell_centre [[ord::get_db_block] findInst $spare]]
            }
        }
    }
    return $points
}

# ============================================================================
# Choice of spares
# ============================================================================
# In passes, each cell of the patch takes the free spare of its kind that
# lies nearest the centre of its points, cells with most points first, so
# that the taps anchor the chain of new gates.
set cell_nets {}
foreach cell $patch_cells {
    lassign $cell master name pins
    dict set cell_nets $name [dict values $pins]
}

proc nearest_spare {master points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set nearest ""
    set distance 0
    dict for {spare kind} $::free {
        if {$kind ne $master} continue
        lassign [cell_centre [[ord::get_db_block] findInst $spare]] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $d < $distance} {
            set nearest $spare
            set distance $d
        }
    }
    if {$nearest eq ""} { error "now_edit: no free spare $master" }
    list $nearest $distance
}

set chosen {}
set free $spares
while {[dict size $chosen] < [llength $patch_cells]} {
    set best {}
    foreach cell $patch_cells {
        lassign $cell master name pins
        if {[dict exists $chosen $name]} continue
        set points [patch_points $master $pins $chosen]
        if {[llength $best] == 0 || [llength $points] > [llength [lindex $best 1]]} {
            set best [list $cell $points]
        }
    }
    lassign $best cell points
    lassign $cell master name pins
    if {[llength $points] == 0} { error "now_edit: $name has no placed neighbour" }
    set nearest [lindex [nearest_spare $master $points] 0]
    dict set chosen $name $nearest
    dict unset free $nearest
}

# The first choice draws each cell towards the taps alone; in later passes
# each cell is chosen again from all its neighbours, which pulls the trees
# towards the cuts.
for {set pass 0} {$pass < 4} {incr pass} {
    set moves 0
    foreach cell $patch_cells {
        lassign $cell master name pins
        set old [dict get $chosen $name]
        dict set free $old $master
        dict unset chosen $name
        set nearest [lindex [nearest_spare $master [patch_points $master $pins $chosen]] 0]
        dict set chosen $name $nearest
        dict unset free $nearest
        if {$nearest ne $old} { incr moves }
    }
    puts "now_edit: pass [expr {$pass + 1}] of the choice moved $moves cells"
}

foreach cell $patch_cells {
    lassign $cell master name pins
    set points [patch_points $master $pins $chosen]
    set spare [dict get $chosen $name]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    lassign [cell_centre [$block findInst $spare]] sx sy
    puts [format "now_edit: %-15s on %-24s %s, %.1f um from the centre of %d points" \
        $name $spare $master [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}] [llength $points]]
}

# ============================================================================
# Buffers on long nets
# ============================================================================
# A net of the patch whose pins, at the chosen spares, span more than
# eco_buffer_span (um, half perimeter) gets a spare buffer beside its
# driver, so that no weak spare or tapped register drives the long wire: a
# net that a patch cell drives is split after it, and a tapped net feeds its
# patch loads through a buffer beside its register. A driver of drive 2 or
# 3 takes twice the span, one below drive 1 (a hold buffer) half of it, and
# one of drive 4 or more any span.
proc pin_direction {master pin} {
    [[[ord::get_db] findMaster $master] findMTerm $pin] getIoType
}

proc net_pins {name} {
    set driver {}
    set loads {}
    foreach cell $::patch_cells {
        lassign $cell master cell_name pins
        dict for {pin net_name} $pins {
            if {$net_name ne $name} continue
            if {[pin_direction $master $pin] eq "INPUT"} {
                lappend loads [list $cell_name $pin]
            } else {
                set driver [list $cell_name $pin]
            }
        }
    }
    list $driver $loads
}

proc span_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}

proc spare_centre {cell_name} {
    cell_centre [[ord::get_db_block] findInst [dict get $::chosen $cell_name]]
}

set patch_nets {}
foreach cell $patch_cells {
    lassign $cell master name pins
    foreach net_name [dict values $pins] {
        if {$net_name ni {1'b0 1'b1}} { dict set patch_nets $net_name 1 }
    }
}

set buffers 0
foreach name [dict keys $patch_nets] {
    lassign [net_pins $name] driver loads
    set points [lmap load $loads { spare_centre [lindex $load 0] }]
    set flop_driven 0
    if {[llength $driver]} {
        set anchor [spare_centre [lindex $driver 0]]
        set driver_master [lindex [lindex $patch_cells [lsearch -exact -index 1 $patch_cells [lindex $driver 0]]] 0]
        set flop_driven [string match SDF* $driver_master]
    } elseif {[dict exists $port_nets $name]} {
        set anchor ""
        foreach iterm [[dict get $port_nets $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set anchor [cell_centre [$iterm getInst]]
                set driver_master [[[$iterm getInst] getMaster] getName]
            }
        }
        if {$anchor eq ""} { error "now_edit: tapped net of $name has no driver" }
    } else {
        error "now_edit: patch net $name has no driver"
    }
    # A cut's output side keeps its loads in the base.
    foreach out_port [dict keys $now_cuts] {
        if {$out_port eq $name} {
            foreach iterm [[dict get $port_nets $name] getITerms] {
                if {[$iterm isInputSignal]} { lappend points [cell_centre [$iterm getInst]] }
            }
        }
    }
    regexp {x(\d+)} [regsub {xp\d+} $driver_master x0] - drive
    set limit [expr {$drive >= 4 ? 1e9 : $drive >= 2 ? 2 * $eco_buffer_span : $drive == 1 ? $eco_buffer_span : $eco_buffer_span / 2}]
    if {[llength $points] == 0 || [span_of [concat [list $anchor] $points]] <= $limit} continue

    lassign [nearest_spare $eco_buffer [list $anchor]] spare distance
    set buffer "u_${name}_buffer"
    regsub -all {[][]} $buffer _ buffer
    set buffered "${name}_buffered"
    regsub -all {[][]} $buffered _ buffered
    if {[llength $driver] && !$flop_driven} {
        # Driver, buffer, then the old net and its loads
        lassign $driver cell_name pin
        set index [lsearch -exact -index 1 $patch_cells $cell_name]
        lassign [lindex $patch_cells $index] master - pins
        dict set pins $pin $buffered
        lset patch_cells $index [list $master $cell_name $pins]
        lappend patch_cells [list $eco_buffer $buffer [dict create A $buffered Y $name]]
    } else {
        # Tapped net or a flop's output, buffer beside the register, then
        # the patch's loads
        foreach load $loads {
            lassign $load cell_name pin
            set index [lsearch -exact -index 1 $patch_cells $cell_name]
            lassign [lindex $patch_cells $index] master - pins
            dict set pins $pin $buffered
            lset patch_cells $index [list $master $cell_name $pins]
        }
        lappend patch_cells [list $eco_buffer $buffer [dict create A $name Y $buffered]]
    }
    dict set cell_nets $buffer [list $name $buffered]
    dict set chosen $buffer $spare
    dict unset free $spare
    incr buffers
    puts [format "now_edit: %-15s on %-24s %s, buffers %s (span %.1f um)" $buffer $spare $eco_buffer $name \
        [span_of [concat [list $anchor] $points]]]
}
puts "now_edit: $buffers spare buffers on long nets"

# A spare flop's output already drives its scan chain: the patch's net on
# it is that net, which keeps its wiring and gains the patch's loads.
foreach cell $patch_cells {
    lassign $cell master name pins
    if {![string match SDF* $master]} continue
    set inst [$block findInst [dict get $chosen $name]]
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict set port_nets $net_name $net
        dict set changed [$net getName] $net
        dict set tapped [$net getName] $net
    }
}

# ============================================================================
# Rewiring
# ============================================================================
# Each input leaves its tie net for the patch's net; a constant stays on a
# tie cell of its value. The output, open in the base, joins its net.
# Logic spares and their tie nets stand dont_touch in the base; each takes
# the mark again once joined.
set tap_loads {}
foreach cell $patch_cells {
    lassign $cell master name pins
    set inst [$block findInst [dict get $chosen $name]]
    $inst setDoNotTouch 0
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "now_edit: $master has no pin $pin" }
        if {[$iterm isInputSignal]} {
            set tie [tie_net $iterm]
            if {$tie eq ""} { error "now_edit: [$inst getName]/$pin is not on a tie cell" }
            if {$net_name in {1'b0 1'b1}} {
                set value [expr {$net_name eq "1'b1" ? "TIEHI" : "TIELO"}]
                set tie_master ""
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal]} { set tie_master [[[$other getInst] getMaster] getName] }
                }
                if {![string match $value* $tie_master]} { error "now_edit: [$inst getName]/$pin is tied by $tie_master, not $value" }
                continue
            }
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
            dict set changed [$tie getName] $tie
            set net [patch_net $net_name]
            $iterm connect $net
            if {[dict exists $tapped [$net getName]]} {
                lappend tap_loads [list [$net getName] [$inst getName] $pin]
            }
        } elseif {[$iterm getNet] ne "NULL"} {
            if {[$iterm getNet] ne [patch_net $net_name]} { error "now_edit: [$inst getName]/$pin is not open" }
        } else {
            $iterm connect [patch_net $net_name]
        }
    }
    if {![string match SDF* $master]} { $inst setDoNotTouch 1 }
}

# ============================================================================
# Changed nets
# ============================================================================
# Their wires go, for the router to route them anew around every other net.
# A tapped net keeps its wiring, and the router adds the branch to its new
# load, so that its wires on the held layers stay.
dict for {name net} $changed {
    if {[dict exists $tapped $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set channel [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $channel $name }
close $channel

set channel [open $build_dir/tap_loads.txt w]
foreach load $tap_loads { puts $channel $load }
close $channel

set channel [open $build_dir/spares_used.txt w]
dict for {name spare} $chosen {
    set inst [$block findInst $spare]
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %s %.3f %.3f" $spare [[$inst getMaster] getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

puts "now_edit: [dict size $chosen] spares used, [dict size $free] left, [dict size $changed] nets changed, [dict size $tapped] of them tapped"
write_def $build_dir/patched.def
stage_end now_edit
