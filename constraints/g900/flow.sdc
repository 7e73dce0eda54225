# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints of the 900 MHz grade
# ----------------------------------------------------------------------------
# The layout constraints of the 800 MHz grade, test pins free and the port
# hold margin included, with the clock periods of the 900 MHz grade.
set ::grade_core_period 1111
set ::grade_axi_period  2222
source [file join [file dirname [info script]] .. flow.sdc]
