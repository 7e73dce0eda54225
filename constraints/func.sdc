# ----------------------------------------------------------------------------
# func.sdc  Functional mode of timer_wheel
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF, as the ASAP7 libraries give them.

# Clock periods of the grade. A grade's own constraints (constraints/g900)
# set grade_core_period and grade_axi_period and then source this file, so
# that every grade shares the rest; without them this is the 800 MHz grade.
if {![info exists ::grade_core_period]} { set ::grade_core_period 1250 }
if {![info exists ::grade_axi_period]}  { set ::grade_axi_period  2500 }
set core_period $::grade_core_period
set axi_period  $::grade_axi_period

# ============================================================================
# Clocks
# ============================================================================
# axi_clk is divided from the source of clk outside the block and arrives
# phase-aligned with it, so paths between the two are timed as they stand.
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period  [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Test pins
# ============================================================================
# The layout flow leaves scan_en and scan_mode free (flow.sdc), so repair also
# sees the shift paths through the scan and clock-gate enables.
if {![info exists ::test_pins_free]} { set ::test_pins_free 0 }
if {!$::test_pins_free} {
    # Functional operation holds scan off: the chains and the clock gates'
    # test enables carry no functional data.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ============================================================================
# Electrical
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]
set_max_transition -data_path 100 [all_clocks]

# ============================================================================
# Derates
# ============================================================================
# Slow corner with 5% on-chip variation. Late cell delays carry another 4%
# for the ten-year aging grade (1.05 x 1.04).
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.092
set_timing_derate -late  -net_delay  1.05

# The memories have typical views only: 10% for the missing corners, and
# aging on top of that, rounded up.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.15 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]

# ============================================================================
# Ports
# ============================================================================
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_axi [at_mean_arrival axi_clk]

# Command port, clk
set cmd_in  [get_ports {cmd_valid cmd_opcode* cmd_timer_id* cmd_delay* cmd_queue* cmd_cookie*}]
set cmd_out [get_ports cmd_ready]
set_input_delay  {*}$at_clk -max 625 $cmd_in
set_input_delay  {*}$at_clk -min 0   $cmd_in
set_output_delay {*}$at_clk -max 625 $cmd_out
set_output_delay {*}$at_clk -min 0   $cmd_out

# Event and credit ports, clk
set evt_out [get_ports evt_*]
set crd_in  [get_ports crd_*]
set_input_delay  {*}$at_clk -max 440 $crd_in
set_input_delay  {*}$at_clk -min 0   $crd_in
set_output_delay {*}$at_clk -max 440 $evt_out
set_output_delay {*}$at_clk -min 0   $evt_out

# AXI4-Lite port, axi_clk
set axi_in  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$at_axi -max 1250 $axi_in
set_input_delay  {*}$at_axi -min 0    $axi_in
set_output_delay {*}$at_axi -max 1250 $axi_out
set_output_delay {*}$at_axi -min 0    $axi_out

# Scan ports, chains 0 to 6 on clk and chain 7 on axi_clk
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$at_clk -max 625  $scan_core_in
set_input_delay  {*}$at_clk -min 0    $scan_core_in
set_output_delay {*}$at_clk -max 625  $scan_core_out
set_output_delay {*}$at_clk -min 0    $scan_core_out
set_input_delay  {*}$at_axi -max 1250 [get_ports {scan_in[7]}]
set_input_delay  {*}$at_axi -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$at_axi -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$at_axi -min 0    [get_ports {scan_out[7]}]
if {$::test_pins_free} {
    set_input_delay {*}$at_clk -max 625 [get_ports {scan_en scan_mode}]
    set_input_delay {*}$at_clk -min 0   [get_ports {scan_en scan_mode}]
    # scan_mode gates the scan outputs. It is static in each mode and held by
    # case analysis in both sign-off modes, so its path to those ports is
    # left out of layout repair.
    set_false_path -from [get_ports scan_mode] -to [get_ports scan_out*]
}

# ============================================================================
# Asynchronous inputs
# ============================================================================
# Each enters a two-flop synchronizer. Only the wire to the first stage is
# bounded, and hold is left out because the input has no phase to hold to.

# The ports carry an input delay only so that the bound below starts from a
# clock; the set_max_delay replaces the clock relation on these paths.
set_input_delay {*}$at_clk 0 [get_ports {tick_toggle rst_n}]
set_input_delay {*}$at_axi 0 [get_ports axi_rst_n]

# tick_toggle: wheel tick from an unrelated source, synchronized into clk
set_max_delay 625 -ignore_clock_latency -from [get_ports tick_toggle]
# tick_toggle: asynchronous, no hold relation to clk
set_false_path -hold -from [get_ports tick_toggle]

set reset_bound 625

# rst_n: core reset, asserted asynchronously at the pin, synchronized into clk
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n: asynchronous, no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n: AXI reset, synchronized into axi_clk
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports axi_rst_n]
# axi_rst_n: asynchronous, no hold relation to axi_clk
set_false_path -hold -from [get_ports axi_rst_n]
