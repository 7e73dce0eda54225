# ----------------------------------------------------------------------------
# pnr_hooks.tcl  Router steps that go beyond OpenROAD's commands
# ----------------------------------------------------------------------------

# Holds nets to a layer range in global and detailed routing; the clock
# layer range of set_routing_layers alone let the detailed router leave it.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers [lmap net $nets { $net getName }]
}

# Gives the setup slack beyond the repair aims to area and power, in
# timing-driven placement and in setup repair; kept in the database for the
# stages after it
proc spend_slack_for_area {} {
    set_opt_config -spend_slack 1
}
