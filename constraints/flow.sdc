# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints, functional timing with test pins free
# ----------------------------------------------------------------------------
# Synthesis and layout repair read this file. With scan_en and scan_mode left
# free, the shift paths get hold repair in the same pass. Sign-off times func
# and shift separately.
set ::test_pins_free 1
source [file join [file dirname [info script]] func.sdc]

# ============================================================================
# Port hold margin
# ============================================================================
# Layout repair keeps port_hold_margin (settings.tcl) more hold slack on
# every clocked port than func.sdc asks for. Synthesis reads no settings and
# sees func.sdc alone. scan_en and scan_mode are constant in both sign-off
# modes and get no margin.
if {[info exists ::port_hold_margin] && $::port_hold_margin > 0} {
    set early [expr {-$::port_hold_margin}]

    # clk: command, credit, event and scan chains 0 to 6
    set_input_delay  {*}$at_clk -min $early [concat $cmd_in $crd_in $scan_core_in]
    set_output_delay {*}$at_clk -min $early [concat $cmd_out $evt_out $scan_core_out]

    # axi_clk: AXI4-Lite and scan chain 7
    set_input_delay  {*}$at_axi -min $early [concat $axi_in [get_ports {scan_in[7]}]]
    set_output_delay {*}$at_axi -min $early [concat $axi_out [get_ports {scan_out[7]}]]
}
