# ----------------------------------------------------------------------------
# handoff_ports.tcl  Port timing of the block or of its Liberty view
# ----------------------------------------------------------------------------
# HANDOFF_SIDE is block (the routed database and its parasitics) or view
# (the corner's Liberty in a top of its own), HANDOFF_CORNER the corner and
# HANDOFF_OUT the table written, one line a port, check, edge and clock.

source [file join [file dirname [info script]] common.tcl]

set side     $::env(HANDOFF_SIDE)
set corner   $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)

# ============================================================================
# Design
# ============================================================================
define_corners $corner
if {$side eq "block"} {
    foreach lef $lefs { read_lef $lef }
    foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    read_db $build_dir/final.odb
    read_spef -corner $corner $view_dir/$top.spef
} elseif {$side eq "view"} {
    read_lef [lindex $lefs 0]
    read_lef $view_dir/$top.lef
    set liberty [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) : "$view_dir/${top}_$corner.lib"}]
    read_liberty -corner $corner $liberty

    # A top that holds the block alone, port for port, with the port list
    # of the hand-off netlist
    set declarations {}
    set netlist [open $view_dir/$top.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $declarations]} { error "no port declarations in $view_dir/$top.v" }
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set wrapper [file join [file dirname $::env(HANDOFF_OUT)] handoff_top_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module handoff_top ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $channel "  $direction $range$name;"
    }
    puts $channel "  $top u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design handoff_top
} else {
    error "HANDOFF_SIDE must be block or view, not $side"
}

# ============================================================================
# Constraints
# ============================================================================
# Both sides take the clocks, case analysis, derates, false paths and loads
# of the hand-off constraints, and a zero delay at every data port, so that
# the figures stand for the view's arcs. The view holds no memories, so
# their derates stay on the block side, where the view's arcs already
# count them.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set commands {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
            lappend commands [string trim [string map [list "\\\n" " "] $command]]
        }
        set command ""
    }
}

set port_clocks {}
foreach command $commands {
    regexp {^\S+} $command verb
    switch -- $verb {
        create_clock - set_case_analysis - set_false_path - set_load {
            eval $command
        }
        set_timing_derate {
            if {$side eq "view" && [string match "*get_lib_cells*" $command]} continue
            eval $command
        }
        set_input_delay - set_output_delay {
            if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
                dict set port_clocks $port $clock
            }
        }
    }
}
if {![dict size $port_clocks]} { error "no port delays in $::env(HANDOFF_SDC)" }

# The view's checks count from the block's own clock tree, which it gives
# as clock tree path arcs. Under an ideal clock the top takes that
# insertion off the checks, so the top, too, is timed with propagated
# clocks.
set_propagated_clock [all_clocks]
dict for {port clock} $port_clocks {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock $clock $object
    } else {
        set_output_delay 0 -clock $clock $object
    }
}

# ============================================================================
# Port timing
# ============================================================================
# Inputs give the setup and hold margins at the port (data delay less
# clock latency plus the register's check), outputs the late and early
# clock to output time. Each counts from the launching clock edge, which
# the report's source clock path starts with.
proc output_paths {port edge delay} {
    with_output_to_variable text {
        report_checks -${edge}_to $port -path_delay $delay -endpoint_path_count 20 \
            -unique_paths_to_endpoint -format json
    }
    set found {}
    foreach check [lrange [split [string map {{"type":} \x01} $text] \x01] 1 end] {
        if {![regexp {"source_clock": "([^"]+)"} $check -> clock_name]
            || ![regexp {"source_clock_path": \[\s*\{[^\}]*?"arrival": ([-0-9.e+]+)} $check -> launch]
            || ![regexp {"data_arrival_time": ([-0-9.e+]+)} $check -> arrival]} {
            error "unreadable path report to $port"
        }
        lappend found [list $clock_name [expr {($arrival - $launch) * 1e12}]]
    }
    return $found
}

set out [open $::env(HANDOFF_OUT) w]
set lines 0
dict for {port clock} $port_clocks {
    set object [get_ports $port]
    set input [expr {[get_property $object direction] eq "input"}]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set found {}
            if {$input} {
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                set worse max
                foreach path_end [find_timing_paths -${edge}_from $object -path_delay $delay -group_path_count 1] {
                    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
                    set target [expr {[$path_end target_clk_time] * 1e12}]
                    set slack [get_property $path_end slack]
                    set value [expr {$delay eq "max" ? $target - $launch - $slack : $launch - $target - $slack}]
                    lappend found [list [get_property [get_property $path_end endpoint_clock] name] $value]
                }
            } else {
                set check [expr {$delay eq "max" ? "late" : "early"}]
                set worse [expr {$delay eq "max" ? "max" : "min"}]
                set found [output_paths $object $edge $delay]
            }
            set worst {}
            foreach pair $found {
                lassign $pair clock_name value
                if {![dict exists $worst $clock_name] || $value == [tcl::mathfunc::$worse $value [dict get $worst $clock_name]]} {
                    dict set worst $clock_name $value
                }
            }
            dict for {clock_name value} $worst {
                puts $out [format "%s\t%s\t%s\t%s\t%.2f" $port $check $edge $clock_name $value]
                incr lines
            }
        }
    }
}
close $out
puts "handoff ports: $side $corner, $lines figures for [dict size $port_clocks] ports in $::env(HANDOFF_OUT)"
