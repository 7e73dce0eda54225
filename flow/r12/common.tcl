# ----------------------------------------------------------------------------
# common.tcl  Release 1.2 stages: the helpers of 1.0 with the 1.2 settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
