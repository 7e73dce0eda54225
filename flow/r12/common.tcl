# ----------------------------------------------------------------------------
# common.tcl  Release 1.2 stages: the helpers of 1.0 with the 1.2 settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
# A release that shares these stages has the last word on its settings
if {[info exists ::env(FLOW_RELEASE_SETTINGS)]} {
    foreach release_settings $::env(FLOW_RELEASE_SETTINGS) { source $release_settings }
}
