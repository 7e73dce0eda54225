# ----------------------------------------------------------------------------
# route_held.tcl  Routes the changed nets around held wiring
# ----------------------------------------------------------------------------
# Every other net stands in the DEF as special wiring, which the router
# treats as fixed shapes and never rips up.

source [file join [file dirname [info script]] .. common.tcl]
stage_start route_held

set held_def  $::env(HELD_DEF)
set out_def   $::env(HELD_ROUTED_DEF)
set drc_rpt   $::env(HELD_DRC)
set eco_layers $::env(ECO_LAYERS)

read_libraries
read_def $held_def

# Both routers keep to the change's layers. A tapped net's wiring above
# them stands as special wiring of the same net.
set_routing_layers -signal $eco_layers
global_route -verbose

set layer_range [list -bottom_routing_layer [lindex [split $eco_layers -] 0] \
    -top_routing_layer [lindex [split $eco_layers -] 1]]
detailed_route -output_drc $drc_rpt {*}$layer_range -verbose 1
for {set call 1} {$call < $route_calls && [route_violations $drc_rpt]} {incr call} {
    detailed_route -output_drc $drc_rpt {*}$layer_range -verbose 1
}
set violations [route_violations $drc_rpt]
puts "route_held: $violations violations after $call calls"
if {$violations} { error "route_held: the changed nets do not route clean" }

write_def $out_def
stage_end route_held
