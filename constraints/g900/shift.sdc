# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode of timer_wheel, 900 MHz grade
# ----------------------------------------------------------------------------
# Scan shift runs at 100 MHz in every grade: the shift mode of the 800 MHz
# grade, unchanged.
source [file join [file dirname [info script]] .. shift.sdc]
