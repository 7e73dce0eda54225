# ----------------------------------------------------------------------------
# power_estimate.tcl  Instance power of a layout stage at the typical corner
# ----------------------------------------------------------------------------
# Estimates the power of a saved stage, so that a trial can be judged by
# group before it is routed (flow/power_groups.py reads the table):
#   POWER_DB        database of the stage
#   POWER_ACTIVITY  Tcl file that sets switching activity on pins and ports,
#                   as a gate-level run of the sustained mix gives it for the
#                   cells that the stage shares with that run
#   POWER_SPEF      parasitics of a routed stage; else they are estimated
#                   from global routes if the stage has them, or placement
#   POWER_OUT       table of instance, cell, internal_w, switching_w,
#                   leakage_w, total_w
# Pins that the activity file does not name take the activity that the timer
# propagates from their drivers. Outputs carry 4 fF, as a top's pins do.

source [file join [file dirname [info script]] common.tcl]

foreach name {POWER_DB POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)]} { error "power_estimate: $name is not set" }
}
foreach lef $lefs { read_lef $lef }
foreach lib [corner_libraries TT] { read_liberty $lib }
read_db $::env(POWER_DB)
set_layer_values

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted $::env(POWER_SPEF)"
} elseif {[llength [[ord::get_db_block] getGCellGrid]] && ![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output"} { set_load -pin_load 4 $port }
}
# The activity file gives transitions per second. Where the timer has no
# command that takes them so, they are set per nanosecond.
set_cmd_units -time ns
namespace eval ::so {}
namespace eval ::sta {}
foreach {setter option} {set_power_pin_activity -pins set_power_input_port_activity -input_ports} {
    if {[llength [info commands ::sta::$setter]]} continue
    proc ::sta::$setter {object density duty} [format {
        set_power_activity %s $object -density [expr {$density * 1e-9}] -duty $duty
    } $option]
}
source $::env(POWER_ACTIVITY)

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
    set total [expr {$total + [lindex $values 3]}]
}
close $table
puts [format "power_estimate: %.3f mW from %s, parasitics from %s" [expr {$total * 1e3}] $::env(POWER_DB) $parasitics]
