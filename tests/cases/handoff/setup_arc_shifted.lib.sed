# expect arcs
# The setup arc of cmd_valid at zero slews raised to 400 ps
/^    pin("cmd_valid") {/,/^    }$/ {
    /timing_type : setup_rising;/,/fall_constraint/ s/values("[-0-9.]*,/values("400,/
}
