# ----------------------------------------------------------------------------
# closure_paths.tcl  Paths of a routed layout against a grade's clocks
# ----------------------------------------------------------------------------
# Reads a routed database with its extracted routes at one corner under the
# functional constraints that CLOSURE_SDC names, and writes the worst setup
# path (CLOSURE_DELAY max) or hold path (min) of every endpoint within
# CLOSURE_SLACK_MAX ps of failing as JSON
# (CLOSURE_OUT), and the slack of every endpoint (CLOSURE_OUT.slacks).
# flow/g900/closure_paths.py sorts them into path classes.
#   CLOSURE_DB  CLOSURE_SPEF  CLOSURE_SDC  CLOSURE_CORNER (SS)  CLOSURE_OUT

source [file join [file dirname [info script]] .. common.tcl]

set corner    [expr {[info exists ::env(CLOSURE_CORNER)] ? $::env(CLOSURE_CORNER) : "SS"}]
set slack_max [expr {[info exists ::env(CLOSURE_SLACK_MAX)] ? $::env(CLOSURE_SLACK_MAX) : 0}]
# Setup (max, the default) or hold (min) paths
set delay     [expr {[info exists ::env(CLOSURE_DELAY)] ? $::env(CLOSURE_DELAY) : "max"}]
define_corners $corner
foreach lef $lefs { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $::env(CLOSURE_DB)
read_spef -corner $corner $::env(CLOSURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay $delay -format json -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max > $::env(CLOSURE_OUT)

# The worst path launched by each kind of memory: its read data feeds the
# pointer chase (link), the cascade (context) and the walker (bucket)
set channel [open $::env(CLOSURE_OUT).memories w]
puts $channel "\{\"checks\": \["
set first 1
foreach pattern {u_link_bank*.u_macro u_ctx_bank*.u_macro g_bucket*.u_ram.u_macro} {
    set insts [get_cells -quiet $pattern]
    if {![llength $insts]} { error "no memory matches $pattern" }
    with_output_to_variable text { report_checks -path_delay $delay -format json -from $insts -group_path_count 1 }
    # The report is one JSON object; its checks are joined into one list
    if {![regexp {"checks": \[(.*)\]\s*\}\s*$} $text -> body]} { error "no paths from $pattern" }
    if {!$first} { puts $channel "," }
    puts $channel $body
    set first 0
}
puts $channel "\]\}"
close $channel

# Slack of every endpoint, one a line
set out [open $::env(CLOSURE_OUT).slacks w]
set count 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100000] {
    puts $out "[get_full_name [get_property $path_end endpoint]]\t[get_property $path_end slack]\t[$path_end path_group_name]"
    incr count
}
close $out
if {!$count} { error "no $delay paths found" }
puts "closure paths: $count endpoints, worst paths within $slack_max ps in $::env(CLOSURE_OUT)"
report_wns
report_tns
