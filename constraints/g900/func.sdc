# ----------------------------------------------------------------------------
# func.sdc  Functional mode of timer_wheel, 900 MHz grade
# ----------------------------------------------------------------------------
# The 900 MHz grade: clk at 1,111 ps (a 3.6 GHz fabric clock divided by 4)
# and axi_clk at 2,222 ps, divided from it. Everything else, the port
# budgets in ps included, is the functional mode of the 800 MHz grade.
set ::grade_core_period 1111
set ::grade_axi_period  2222
source [file join [file dirname [info script]] .. func.sdc]
