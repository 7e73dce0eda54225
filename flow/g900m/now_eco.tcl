# ----------------------------------------------------------------------------
# now_eco.tcl  Release 1.4 layout from the spliced DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
stage_start eco

read_corners $repair_corners
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layer_values

write_stage eco
write_verilog $build_dir/eco.v

# ============================================================================
# Timing of the change
# ============================================================================
# Paths through the spare cells that the change joined, at both corners,
# on the flow's extraction; sign-off reads them again on its own.
extract_parasitics -ext_model_file $rcx_rules -for_timing
set used {}
set channel [open $build_dir/spares_used.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 1} { lappend used [lindex $line 0] }
}
close $channel
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
foreach corner $repair_corners {
    report_checks -corner $corner -path_delay max -through $outputs -group_path_count 5 -digits 1 -fields {slew cap}
    report_checks -corner $corner -path_delay min -through $outputs -group_path_count 5 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stage_end eco
