# ----------------------------------------------------------------------------
# timing_summary.tcl  Timing figures of the final layout, one corner and mode
# ----------------------------------------------------------------------------
# SUMMARY_CORNER and SUMMARY_MODE choose the session, SUMMARY_OUT takes its
# figures, one tab-separated record a line. Setup is read at SS, hold at SS
# and FF, clock latency at every corner.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(SUMMARY_CORNER)
set mode   $::env(SUMMARY_MODE)
set out    [open $::env(SUMMARY_OUT) w]

define_corners $corner
foreach lef $lefs { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $build_dir/final.odb
read_spef -corner $corner $build_dir/final.spef
set ::clock_tree_built 1
# The grade's constraints (SUMMARY_SDC_DIR), those of the 800 MHz grade unless named
read_sdc [expr {[info exists ::env(SUMMARY_SDC_DIR)] ? $::env(SUMMARY_SDC_DIR) : "constraints"}]/$mode.sdc
set_propagated_clock [all_clocks]

proc record {args} { puts $::out [join $args \t] }

# ============================================================================
# Clocks and derates
# ============================================================================
# Taken from the constraints as the session holds them
set written [file join [file dirname $::env(SUMMARY_OUT)] constraints_${mode}_$corner.sdc]
write_sdc $written
set channel [open $written]
set derates 0
foreach line [split [read $channel] \n] {
    if {[string match "set_timing_derate *" $line]} {
        record derate $line
        incr derates
    } elseif {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
        record constraint $line
    }
}
close $channel
if {!$derates} { error "no derates in the $mode constraints" }

# ============================================================================
# Slack by clock and by port group
# ============================================================================
# Worst slack, total negative slack and failing endpoints of a set of
# paths, each endpoint counted once at its worst path. A group name with a
# space can't be given to -path_group, so the group is matched by name.
proc slack_figures {delay selection {group ""}} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1] {
        if {$group ne "" && [$path_end path_group_name] ne $group} continue
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set failing {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$selection -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {$group ne "" && [$path_end path_group_name] ne $group} continue
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint]} {
            dict set failing $endpoint $slack
        }
    }
    set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]
    list $worst $tns [dict size $failing]
}

set port_groups {
    cmd_*  {cmd_*}
    evt_*  {evt_*}
    crd_*  {crd_*}
    axi_*  {axi_*}
    scan   {scan_in* scan_out*}
}

set checks {}
if {$corner eq "SS"} { lappend checks setup }
if {$corner in {SS FF}} { lappend checks hold }

foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        lassign [slack_figures $delay {} $name] worst tns failing
        if {$worst eq ""} { error "no $check paths captured by $name" }
        record clock $check $name $worst $tns $failing
    }
    # Paths under set_max_delay form a group of their own
    set clock_names [lmap clock [all_clocks] { get_property $clock name }]
    set others {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set group [$path_end path_group_name]
        if {$group ni $clock_names && $group ni $others} { lappend others $group }
    }
    foreach group $others {
        lassign [slack_figures $delay {} $group] worst tns failing
        record clock $check $group $worst $tns $failing
    }
    dict for {group patterns} $port_groups {
        set inputs [get_ports -quiet $patterns -filter "direction == input"]
        set outputs [get_ports -quiet $patterns -filter "direction == output"]
        set worst {}
        set tns 0.0
        set failing 0
        foreach {ports option} [list $inputs -from $outputs -to] {
            if {![llength $ports]} continue
            lassign [slack_figures $delay [list $option $ports]] part_worst part_tns part_failing
            if {$part_worst ne "" && ($worst eq "" || $part_worst < $worst)} { set worst $part_worst }
            set tns [expr {$tns + $part_tns}]
            incr failing $part_failing
        }
        if {$worst eq ""} { error "no $check paths through the $group ports" }
        record ports $check $group $worst $tns $failing
    }
}

# ============================================================================
# Worst setup paths
# ============================================================================
# A path bounded by set_max_delay from an input has no launching clock
proc clock_name {clock} { expr {$clock eq "" ? "none" : [get_property $clock name]} }

if {"setup" in $checks} {
    set ranked {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        lappend ranked [list [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] \
            [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]] \
            [get_property $path_end arrival]]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 9]
    if {[llength $ranked] < 10} { error "only [llength $ranked] setup paths found" }
    foreach path $ranked { record path {*}$path }
}

# ============================================================================
# Clock latency
# ============================================================================
# Latency of the rising edge at the registers, early and late, and the
# spread between them
with_output_to_variable text { report_clock_latency -digits 2 }
set found 0
foreach section [lrange [split [string map {"Clock " \x01} $text] \x01] 1 end] {
    set name [lindex [split $section \n] 0]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $section -> early late skew]} {
        error "no latency of $name in the clock report"
    }
    record latency $name $early $late $skew
    incr found
}
if {$found != [llength [all_clocks]]} { error "latency of $found clocks, expected [llength [all_clocks]]" }

close $out
puts "timing summary: $mode $corner written to $::env(SUMMARY_OUT)"
