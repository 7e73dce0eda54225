# ----------------------------------------------------------------------------
# handoff_netlist.tcl  Hand-off netlist and one mode's constraints read back
# ----------------------------------------------------------------------------
# HANDOFF_NETLIST and HANDOFF_SDC name the views, HANDOFF_MODE the mode.
# Prints a PASS or FAIL line and exits 1 on a failure.

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)

foreach lef $lefs { read_lef $lef }
foreach lib [corner_libraries SS] { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

# Any message of the constraints' own, such as an object that a command
# does not find, counts against them
with_output_to_variable messages { read_sdc $::env(HANDOFF_SDC) }
set messages [string trim $messages]
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set report [string trim $report]

set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
set registers [llength [all_registers -clock_pins]]
set clocked 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} { incr clocked }
}
set ok [expr {$messages eq "" && $report eq "" && [llength $clocks] && $clocked == $registers}]
set detail [format "%s: %d instances, clocks %s, %d of %d register clock pins clocked" \
    $mode [llength [get_cells *]] [join $clocks ", "] $clocked $registers]
if {$messages ne ""} { append detail "; constraints said: [lindex [split $messages \n] 0]" }
if {$report ne ""} { append detail "; check_setup: [lindex [split $report \n] 0]" }
puts "[expr {$ok ? "PASS" : "FAIL"}] constraints $detail"
exit [expr {$ok ? 0 : 1}]
