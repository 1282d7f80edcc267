# Hand-off constraints read back on the final database

source flow/scripts/handoff_corner.tcl
set sdc $::env(HANDOFF_OUTPUT)

# Resolve the port budgets against this corner's tree
read_mode_constraints $sdc

# Report the slack that the budgets give
foreach side {max min} {
    puts [format "handoff: %s at %s, worst %s slack %.1f ps" [file tail $sdc] $tag \
        [dict get {max setup min hold} $side] [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
