# ----------------------------------------------------------------------------
# cell_census.tcl  Instances of the final layout by kind
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set synth_netlist  [expr {[info exists ::env(CENSUS_SYNTH)] ? $::env(CENSUS_SYNTH) : $netlist}]
set placed_netlist [expr {[info exists ::env(CENSUS_PLACED)] ? $::env(CENSUS_PLACED) : "$build_dir/place.v"}]

# ============================================================================
# Kinds
# ============================================================================
# Each stage names what it adds: taps and end caps from tapcell, scan
# buffers and gates from place.tcl, port and clock buffers from cts.tcl,
# clkbuf from the tree builder, the repair prefixes from the router and
# fill from filler_placement. The router names rebuffer both the buffers
# that timing-driven placement keeps and those of setup repair, so the
# placed netlist tells them apart. Hold repair may resize a port or scan
# input buffer into a delay cell. An instance takes the first row whose
# stage, name and master all match.
set kinds {
    {taps     any     "taps and end caps"        {^(TAP_|PHY_EDGE_ROW_)}                           {^TAPCELL_}}
    {fill     any     "fill and decaps"          {^FILLER_}                                        {^(FILLER|DECAP)}}
    {scan     any     "scan additions"           {^(scan_in_[0-9]+_buffer|scan_out_[0-9]+_gate)$}  {^(BUF|HB|AND2)}}
    {placing  placed  "timing-driven placement"  {^rebuffer[0-9]+$}                                {^(BUF|INV|CKINV|HB)}}
    {slew     any     "slew and load repair"     {^(load_slew|wire)[0-9]+$}                             {^(BUF|INV|CKINV|HB)}}
    {port     later   "port buffers"             {_port[0-9]*$}                                    {^(BUF|HB)}}
    {clock    later   "clock tree"               {^(clkbuf_|clkload|(clk|axi_clk)_root[0-9]*$|memory_clock_feed_[0-9]+_buffer$|.*_u_macro_clock_buffer$)} {^(BUF|INV|CKINV)}}
    {spares   any     "spare cells"              {^spare_[0-9]+_}                                  {.}}
    {ties     any     "tie cells"                {.}                                               {^TIE(LO|HI)x}}
    {setup    later   "setup repair"             {^(rebuffer|remap|split|clone)[0-9]+$}            {.}}
    {hold     later   "hold delay cells"         {^hold[0-9]+$}                                    {^(HB|BUF)}}
    {late_eco later   "release 1.1 ECO"          {^(eco_late_|u_expire\.(now10_q|wl_seen[12])\[?)}  {.}}
}

# Flops become their scan twins and the design's clock gates are made
# stronger, so neither counts as a resize.
proc same_cell {synth final} {
    if {$synth eq $final} { return 1 }
    if {[regexp {^DFF} $synth] && [regexp {^SDF} $final]} { return 1 }
    if {[regexp {^ICGx1_} $synth] && [regexp {^ICGx2_} $final]} { return 1 }
    return 0
}

proc plain {name} { string map {\\ {}} $name }

proc group {number} {
    set sign [expr {$number < 0 ? "-" : ""}]
    regsub -all {\d(?=(\d{3})+$)} [expr {abs($number)}] {&,} text
    return $sign$text
}

# Instance names and masters of a gate-level netlist
proc read_netlist {path} {
    set channel [open $path]
    set cells {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $line -> master name]
            && $master ni {module input output inout wire assign}} {
            dict set cells [plain $name] $master
        }
    }
    close $channel
    if {![dict size $cells]} { error "no cells read from $path" }
    return $cells
}

proc run_census {} {
    global kinds synth_netlist placed_netlist build_dir lefs

    if {[info exists ::env(CENSUS_DEF)]} {
        set source $::env(CENSUS_DEF)
        foreach lef $lefs { read_lef $lef }
        read_def $source
    } else {
        set source [expr {[info exists ::env(CENSUS_DB)] ? $::env(CENSUS_DB) : "$build_dir/final.odb"}]
        read_db $source
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$source holds no block" }

    set synth  [read_netlist $synth_netlist]
    set placed [read_netlist $placed_netlist]
    set synth_cells 0
    dict for {name master} $synth {
        if {![string match fakeram* $master]} { incr synth_cells }
    }

    # ========================================================================
    # Count
    # ========================================================================
    set counts {memories 0 synth 0}
    foreach row $kinds { dict set counts [lindex $row 0] 0 }
    set resized 0
    set kept {}
    set unknown {}
    set total 0
    # CENSUS_KINDS names a table of every instance with its master and kind
    set table ""
    if {[info exists ::env(CENSUS_KINDS)]} {
        set table [open $::env(CENSUS_KINDS) w]
        puts $table "instance\tmaster\tkind"
    }
    foreach inst [$block getInsts] {
        incr total
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            if {$table ne ""} { puts $table "$name\t$master\tmemories" }
            dict incr counts memories
            dict set kept $name 1
            continue
        }
        if {[dict exists $synth $name]} {
            if {$table ne ""} { puts $table "$name\t$master\tsynth" }
            dict incr counts synth
            dict set kept $name 1
            if {![same_cell [dict get $synth $name] $master]} { incr resized }
            continue
        }
        set stage [expr {[dict exists $placed $name] ? "placed" : "later"}]
        set kind ""
        foreach row $kinds {
            lassign $row key when label name_pattern master_pattern
            if {$when ne "any" && $when ne $stage} continue
            if {[regexp $name_pattern $name] && [regexp $master_pattern $master]} { set kind $key; break }
        }
        if {$table ne ""} { puts $table "$name\t$master\t[expr {$kind eq {} ? {unclassified} : $kind}]" }
        if {$kind eq ""} {
            lappend unknown "$name ($master)"
            continue
        }
        dict incr counts $kind
    }
    if {$table ne ""} { close $table }

    # Synthesized cells gone by placement, and gone later
    set removed_placing 0
    set removed_later 0
    dict for {name master} $synth {
        if {[dict exists $kept $name]} continue
        if {[dict exists $placed $name]} { incr removed_later } else { incr removed_placing }
    }

    # ========================================================================
    # Table
    # ========================================================================
    set row_format "%-34s %9s"
    puts "cell census: $source"
    puts "synthesized netlist $synth_netlist, placed netlist $placed_netlist"
    puts ""
    puts [format $row_format kind instances]
    puts [format $row_format "synthesized, kept" [group [dict get $counts synth]]]
    puts [format $row_format memories [dict get $counts memories]]
    set added 0
    foreach row $kinds {
        lassign $row key when label
        puts [format $row_format $label [group [dict get $counts $key]]]
        if {$key ni {taps fill}} { incr added [dict get $counts $key] }
    }
    puts [format $row_format unclassified [llength $unknown]]
    set sum [llength $unknown]
    dict for {key count} $counts { incr sum $count }
    puts [format $row_format total [group $total]]
    puts ""

    # The placed count leaves out taps, end caps and fill, as the sign-off's
    # placed_cells figure does.
    set placed_cells [expr {$synth_cells - $removed_placing - $removed_later + $added}]
    puts [format $row_format "synthesized cells" [group $synth_cells]]
    puts [format $row_format "removed in placement" [group -$removed_placing]]
    puts [format $row_format "removed after placement" [group -$removed_later]]
    puts [format $row_format "added, taps and fill aside" +[group $added]]
    puts [format $row_format "placed cells" [group $placed_cells]]
    puts [format $row_format "resized, kept their name" [group $resized]]

    set failed 0
    if {[llength $unknown]} {
        puts "FAIL cell_census [llength $unknown] instances of no known kind: [join [lrange $unknown 0 9] {, }]"
        set failed 1
    }
    if {$sum != $total} {
        puts "FAIL cell_census kinds add up to $sum of $total instances"
        set failed 1
    }
    if {$placed_cells != [dict get $counts synth] + $added} {
        puts "FAIL cell_census synthesized cells unaccounted for: [dict get $counts synth] kept of $synth_cells"
        set failed 1
    }
    if {!$failed} {
        puts "PASS cell_census [group $total] instances of known kinds, [group $placed_cells] placed cells"
    }
    return $failed
}

if {[catch run_census result]} {
    puts "FAIL cell_census could not run: $result"
    exit 1
}
exit $result
