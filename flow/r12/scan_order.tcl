# ----------------------------------------------------------------------------
# scan_order.tcl  Release 1.2: scan chains ordered along the clock tree
# ----------------------------------------------------------------------------
# Sourced by the clock tree stage once the tree is built. In 1.0 the chains
# snake over the core by location, so that a link joins two registers on
# different leaves of the tree about as often as not; at FF in shift the
# capture register's clock then comes later than the launch's by the skew
# between the leaves and the OCV derate on both branches, and hold repair
# put 4,788 delay cells on such links. Here the registers of each clock are
# taken leaf by leaf in a walk of the tree from its root, children in snake
# order of their places, and the walk is cut into chains as in 1.0: seven
# even chains of clk registers and one of axi_clk. Most links then join two
# registers on one leaf net, the rest two leaves of one parent or near one.
#
# The chain heads, the scan input buffers and the scan output gates stay as
# placement made them. No chain ends on a synchronizer's first stage, as in
# 1.0, since its output would then also drive the scan output port.

# The register whose output reaches a scan input, back through the buffers
# and inverters that repair put on the link; "NULL" if none is found
proc link_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} { return "NULL" }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "NULL" }
        set net [$input getNet]
    }
    return "NULL"
}

# Buffers and inverters whose outputs nobody reads any more, back through
# their inputs
proc sweep_link {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver $iterm
    }
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_* [$inst getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    sweep_link $input
}

proc location_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

# Instances driven by a net, through the inputs that carry the clock
proc clock_children {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend found [$iterm getInst]
    }
    return $found
}

# Earliest arrival of the clock at a cell of the tree, over the corners
proc clock_arrival {inst} {
    foreach name {A CLK} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {[llength $pin]} { return [get_property $pin arrival_min_rise] }
    }
    return 0.0
}

# Registers of the tree below a net, leaf by leaf. The registers of a net
# follow each other in snake order; the branches go latest clock first, so
# that a link from the last register of one branch to the first of the next
# launches on the later clock.
proc tree_walk {net band registers_var} {
    upvar 1 $registers_var registers
    set keyed {}
    foreach inst [clock_children $net] {
        set arrival [expr {[info exists registers($inst)] ? 0.0 : [clock_arrival $inst]}]
        lappend keyed [list {*}[location_key $inst $band] $arrival $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set ordered [lmap item [lsort -real -decreasing -index 2 $keyed] { lindex $item 3 }]
    set found {}
    # The registers of this net first, then the branches below it
    foreach inst $ordered {
        if {[info exists registers($inst)]} { lappend found $inst }
    }
    foreach inst $ordered {
        if {[info exists registers($inst)] || [[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[tree_walk [$out getNet] $band registers]
            }
        }
    }
    return $found
}

proc relink {index flops} {
    set block [ord::get_db_block]
    # The last register that no port feeds moves to the end
    for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
        if {![fed_by_port [lindex $flops $position]]} break
    }
    if {$position < 0} { error "scan_order: every register of chain $index takes its data from a port" }
    set flops [linsert [lreplace $flops $position $position] end [lindex $flops $position]]
    set old {}
    set net [[[$block findInst "scan_in_${index}_buffer"] findITerm Y] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { lappend old [$si getNet] }
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    # The gate keeps do-not-touch against repair, which the chain check
    # and the scan test need; it is lifted for the new link alone.
    set gate [$block findInst "scan_out_${index}_gate"]
    set a [$gate findITerm A]
    if {[$a getNet] ne "NULL"} { lappend old [$a getNet] }
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $a disconnect
    $a connect $net
    $gate setDoNotTouch $kept
    return $old
}

# A first synchronizer stage takes its data from a port, at most through
# one buffer (as in placement).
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

# Links whose two registers hang on different leaf nets of the tree
proc leaf_crossings {flops} {
    set crossings 0
    foreach inst $flops {
        set source [link_source [$inst findITerm SI]]
        if {$source eq "NULL"} continue
        if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossings }
    }
    return $crossings
}

proc order_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {10 * $dbu}]
    set core {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        if {$index != $::scan_axi_chain} { lappend core $index }
    }
    set walked 0
    foreach group [list [list clk $core] [list axi_clk [list $::scan_axi_chain]]] {
        lassign $group port indexes
        # Every scan register under the port's tree
        array unset registers
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} { set registers($inst) 1 }
        }
        set walk [tree_walk [[$block findBTerm $port] getNet] $band registers]
        set total [llength $walk]
        if {[llength [lsort -unique $walk]] != $total} { error "scan_order: the walk of the $port tree met registers twice" }
        set before [leaf_crossings $walk]
        set count [llength $indexes]
        set old {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set next  [expr {($chain + 1) * $total / $count}]
            lappend old {*}[relink [lindex $indexes $chain] [lrange $walk $first $next-1]]
        }
        foreach name [lsort -unique [lmap net $old { $net getName }]] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { sweep_link $net }
        }
        incr walked $total
        puts [format "scan_order: %s, %d registers in %d chains; links across leaf nets %d before, %d after" \
            $port $total $count $before [leaf_crossings $walk]]
    }
    # Every scan register sits on one of the two trees
    set chained 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { incr chained }
    }
    if {$walked != $chained} { error "scan_order: the trees reach $walked of $chained scan registers" }
    return $chained
}
