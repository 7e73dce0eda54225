# ----------------------------------------------------------------------------
# new_paths.tcl  Paths through the spares that the 1.4 change joined
# ----------------------------------------------------------------------------
# Reads the routed database with its extracted routes at one corner
# (NEW_CORNER) under the functional constraints, and reports the worst
# setup (NEW_DELAY max) or hold (min) path through the outputs of every
# used spare, one path an endpoint, the worst first.
#   NEW_DB  NEW_SPEF  NEW_SDC  NEW_CORNER  NEW_DELAY  NEW_SPARES

source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(NEW_CORNER)
define_corners $corner
foreach lef $lefs { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $::env(NEW_DB)
read_spef -corner $corner $::env(NEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NEW_SDC)
set_propagated_clock [all_clocks]

set used {}
set channel [open $::env(NEW_SPARES)]
foreach line [split [read $channel] \n] {
    if {[llength $line]} { lappend used [lindex $line 0] }
}
close $channel
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
if {[llength $outputs] != [llength $used]} { error "new_paths: [llength $outputs] outputs of [llength $used] spares" }

report_checks -path_delay $::env(NEW_DELAY) -through $outputs -group_path_count 12 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -path_delay $::env(NEW_DELAY) -through $outputs -group_path_count 1 -digits 1 -fields {slew cap}
