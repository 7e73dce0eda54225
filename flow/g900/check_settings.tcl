# ----------------------------------------------------------------------------
# check_settings.tcl  Settings that the own checks judge release 1.3 by
# ----------------------------------------------------------------------------
# Those of 1.0 with the 1.2 and 1.3 settings on top, for the floorplan check
# (CHECK_SETTINGS), which reads the placed-utilization limit from them.

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. r12 settings.tcl]
source [file join [file dirname [info script]] settings.tcl]
