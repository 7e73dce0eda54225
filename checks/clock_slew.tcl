# ----------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of the clock trees, all corners and modes
# ----------------------------------------------------------------------------
# Run with CHECK_DEF and CHECK_SPEF set. Without CHECK_CORNER and CHECK_MODE
# it runs itself once for each corner and mode and fails if any run fails.
# CHECK_EDIT names a script that changes the design before timing, for the
# failure cases. Exits 1 on any failure.

set root [file dirname [file dirname [file normalize [info script]]]]
set limit_ps 50.0
set corners {SS TT FF}
set modes   {func shift}

# ============================================================================
# All corners and modes
# ============================================================================
if {![info exists ::env(CHECK_CORNER)]} {
    # The six runs go side by side, each in a session of its own, in the
    # tool that CHECK_SHELL names
    set shell [expr {[info exists ::env(CHECK_SHELL)] ? $::env(CHECK_SHELL) : "openroad -exit -no_splash"}]
    set runs {}
    foreach corner $corners {
        foreach mode $modes {
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_MODE) $mode
            lappend runs [list $corner $mode [open "|$shell [info script] 2>@1" r]]
        }
    }
    unset ::env(CHECK_CORNER) ::env(CHECK_MODE)
    set failed 0
    foreach run $runs {
        lassign $run corner mode channel
        set output [read $channel]
        set status [catch {close $channel}]
        set lines [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }]
        if {![llength $lines]} { set lines [list "FAIL $corner $mode no verdict: [lindex [split [string trim $output] \n] end]"] }
        foreach line $lines { puts $line }
        if {$status || [llength [lsearch -all -regexp $lines {^FAIL }]]} { incr failed }
    }
    puts [expr {$failed ? "clock slew check: $failed of [llength $runs] runs failed" : "clock slew check: all passed"}]
    exit [expr {$failed ? 1 : 0}]
}

# ============================================================================
# One corner and mode
# ============================================================================
proc clock_network {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}

proc run_check {} {
    global root limit_ps
    set corner $::env(CHECK_CORNER)
    set mode   $::env(CHECK_MODE)
    source $root/flow/settings.tcl
    foreach lef $lefs { read_lef $lef }
    foreach lib $libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }
    read_def $::env(CHECK_DEF)
    if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    # The grade's constraints (CHECK_SDC_DIR), those of the 800 MHz grade unless named
    set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
    read_sdc $root/$sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]

    set pins 0
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach port {clk axi_clk} {
        foreach net [clock_network $port] {
            foreach iterm [$net getITerms] {
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set pin [get_pins -quiet $name]
                if {$pin eq ""} { error "no timing pin for $name" }
                set slew 0.0
                foreach property {slew_max_rise slew_max_fall} {
                    set value [get_property $pin $property]
                    if {$value eq "" || ![string is double $value]} { error "no $property at $name" }
                    set slew [expr {max($slew, $value)}]
                }
                incr pins
                if {$slew > $worst} { set worst $slew; set worst_pin $name }
                if {$slew > $limit_ps} { lappend over [format "%s %.1f" $name $slew] }
            }
        }
    }
    if {$pins == 0} { error "no clock pins found" }
    set detail [format "%d clock pins, worst %.1f ps at %s, limit %.0f ps" $pins $worst $worst_pin $limit_ps]
    if {[llength $over]} {
        puts "FAIL $corner $mode $detail; [llength $over] over: [join [lrange $over 0 4] {, }]"
        return 1
    }
    puts "PASS $corner $mode $detail"
    return 0
}

if {[catch run_check result]} {
    puts "FAIL $::env(CHECK_CORNER) $::env(CHECK_MODE) could not run: $result"
    exit 1
}
exit $result
