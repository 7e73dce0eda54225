# ----------------------------------------------------------------------------
# route.tcl  Release 1.2: global route, repair, area recovery, fill and
#            detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_start route

read_corners $repair_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_values
set_dont_use $dont_use

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
if {[llength [info procs hold_net_layers]]} {
    hold_net_layers [trunk_nets] $clock_trunk_layers
}
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "route: global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Repair on global routes
# ============================================================================
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "route: global routes, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose

# ============================================================================
# Area recovery
# ============================================================================
# Buffers and inverters off the clock tree are sized down in place, the
# largest saving first, until the cells fit under the placed-utilization
# limit with recovery_margin um2 to spare. A smaller size is kept only where
# the cell's output keeps recovery_setup_margin ps of setup slack, the slew
# at its loads stays within recovery_slew_limit ps and no slew or load limit
# is newly broken; otherwise the next larger size is tried.
source [file join [file dirname [info script]] .. utilization.tcl]
source [file join [file dirname [info script]] area_recovery.tcl]
set limit_um2 [expr {($target_util + $util_growth) * [lindex [l_core_utilization] 1]}]
global_route -start_incremental
recover_area [expr {$limit_um2 - $recovery_margin}] $recovery_setup_margin $recovery_slew_limit
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "route: global routes, after area recovery"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose

write_stage groute
write_verilog $build_dir/groute.v

# Detailed routing is worth its time only on a layout that nearly meets
# timing; the global router has already refused one with overflow.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "route: worst setup %.1f ps, hold %.1f ps on global routes" $setup_slack $hold_slack]
if {$setup_slack < $route_least_slack || $hold_slack < $route_least_slack} {
    error "route: timing on global routes is below $route_least_slack ps, detailed routing not started"
}

# ============================================================================
# Fill and detailed route
# ============================================================================
# Fill goes in before the detailed route, so that the router sees the
# decaps' pins and rails and leaves them clean.
filler_placement $fill_cells
global_connect
check_placement -verbose

set layer_range [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $build_dir/route_drc.rpt {*}$layer_range -verbose 1
for {set call 1} {$call < $route_calls && [route_violations $build_dir/route_drc.rpt]} {incr call} {
    detailed_route -output_drc $build_dir/route_drc.rpt {*}$layer_range -verbose 1
}
puts "route: [route_violations $build_dir/route_drc.rpt] violations after $call calls"

write_stage route
write_verilog $build_dir/route.v

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts "route: extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
stage_end route
