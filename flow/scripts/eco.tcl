# Compositor slice timing ECO on the routed database

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/route.odb

# Read the extracted wires at both corners, then the constraints
# The platform has one set of extraction rules, so SS and FF read the same file. The SDC comes
# after the SPEF, so that its port budgets count from the extracted clock arrival.
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/route.spef
}
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack_cmd max]
puts [format "eco: extracted slack %.1f ps setup, %.1f ps hold (scan_en free)" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
report_check_types -max_slew -max_capacitance -violators

# Record each cell's master and place
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Buffer the SRAM clocks, repair slew, capacitance, setup and hold, and reroute only the nets that changed
# The first routed run left pins up to 11 ps over the 320 ps slew limit, so slew is repaired
# with a margin of 5% against the sign-off extraction.
set eco_slew_margin 5
set before [cell_states $block]
global_route -start_incremental
source flow/scripts/sram_clocks.tcl
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $sram_clock_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[dict size $touched]} {
    puts "eco: [dict size $touched] nets rerouted"
    detailed_route -output_drc $flow_dir/reports/eco_violations.rpt \
        -droute_end_iter $route_end_iteration -verbose 1
    global_connect
} else {
    puts "eco: nothing to repair"
}
write_db $flow_dir/eco.odb
