# ----------------------------------------------------------------------------
# views.tcl  Liberty view or constraints of one corner
# ----------------------------------------------------------------------------
# VIEW_CORNER names the corner and VIEW_SDC the constraints. VIEW_LIBERTY
# and VIEW_CONSTRAINTS name what is written. Each corner runs in a session
# of its own: with several corners loaded, every view takes the slow
# clock-to-output.

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(VIEW_CORNER)
set view_sdc $::env(VIEW_SDC)

define_corners $corner
foreach lef $lefs { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $build_dir/final.odb
read_spef -corner $corner $build_dir/final.spef

# The view constraints leave out the driving cells, which would otherwise
# be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_LIBERTY)]} {
    file mkdir [file dirname $::env(VIEW_LIBERTY)]
    write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $::env(VIEW_LIBERTY)
    puts "views: $corner Liberty written to $::env(VIEW_LIBERTY)"
}
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    file mkdir [file dirname $::env(VIEW_CONSTRAINTS)]
    write_sdc $::env(VIEW_CONSTRAINTS)
    puts "views: $corner constraints written to $::env(VIEW_CONSTRAINTS)"
}
