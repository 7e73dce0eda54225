# ----------------------------------------------------------------------------
# check_settings.tcl  Settings that the own checks judge the 1.4 base by
# ----------------------------------------------------------------------------
# Those of 1.3 with the spare groups of the base on top, for the floorplan
# check (CHECK_SETTINGS), which then judges the spares as well.

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. r12 settings.tcl]
source [file join [file dirname [info script]] .. g900 settings.tcl]
source [file join [file dirname [info script]] settings.tcl]
