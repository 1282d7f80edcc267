# Compositor slice timing ECO round

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/route_check.tcl
set flow_dir $::env(FLOW_DIR)
set input $::env(ECO_INPUT)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : ""}]
read_db $input
source $platform/setRC.tcl

# Estimate every net, then read the extracted wires over the estimates
# After read_spef alone, the resizer times a net that it creates with no wire at all (EST-0027,
# and the platform has no wire load model) and a net whose pins it changes with its old
# extracted wire. Estimating first makes it estimate each changed net again from placement
# before the next move is timed, while the SPEF stays on every other net.
estimate_parasitics -placement

# Read the extracted wires at both corners, then the constraints
# The platform has one set of extraction rules, so SS and FF read the same file. The SDC comes
# after the SPEF, so that its port budgets count from the extracted clock arrival.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Report setup with scan_en held, hold and the design rules with scan_en free
set setup_slack [sta::worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
tee -variable checks [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
set violations [regexp -all {\(VIOLATED\)} $checks]
puts [format "eco: %s extracted: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew, capacitance or fanout violations" \
    [file tail $input] $setup_slack $hold_slow $hold_fast $violations]

# Stop when the targets are met
if {$setup_slack >= 0 && $hold_slow >= $eco_hold_target && $hold_fast >= $eco_hold_target && $violations == 0} {
    puts "eco: [file tail $input] meets the targets"
    exit 0
}
if {$output eq ""} {
    puts "ERROR: [file tail $input] misses the targets (setup 0 ps at SS, hold $eco_hold_target ps at SS and FF, no violation)"
    exit 1
}

# Record each cell's master, place and signal connections
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$pin getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# Start incremental global routing and record the cells
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
global_route -start_incremental
set before [cell_states $block]

# Repair slew, capacitance and fanout with scan_en still free
# The first routed run left pins up to 11 ps over the 320 ps slew limit, so slew is repaired
# with a margin of 5% against the sign-off extraction.
set eco_slew_margin 5
repair_design -slew_margin $eco_slew_margin

# Repair setup with scan_en held, then hold with it free
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Collect the nets of every cell added, removed, moved, resized or connected anew
set after [cell_states $block]
set touched {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$old eq $new} {
        continue
    }
    foreach {pin net_name} [concat [lindex $old 4] [lindex $new 4]] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
if {[dict size $touched] == 0} {
    puts "ERROR: [file tail $input] misses the targets, and the repairs changed no cell"
    exit 1
}

# Remove the touched nets' wires, clock nets included, and route them again
dict for {name net} $touched {
    puts "eco: reroute $name ([$net getSigType])"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"

# Route, and retry when a pin of an untouched net has no access point
# The router can stop with DRT-1231 on a net whose wire was kept. The wires of the nets named
# in those messages are removed as well, and the route is run again, at most three times.
set stem [file rootname [file tail $output]]
set route_log $flow_dir/reports/${stem}_route.log
file mkdir $flow_dir/reports
file delete $flow_dir/reports/${stem}_violations.rpt
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {
        detailed_route -output_drc $flow_dir/reports/${stem}_violations.rpt \
            -droute_end_iter $route_end_iteration -verbose 1
    } failure]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    if {$failure ne "DRT-1231" || $attempt == 3} {
        puts "ERROR: detailed routing stopped with $failure on attempt $attempt"
        exit 1
    }
    set channel [open $route_log]
    set messages [regexp -all -inline -line {^.*DRT-1231.*$} [read $channel]]
    close $channel
    set blocked {}
    foreach word [regexp -all -inline {\S+} [join $messages]] {
        set word [string trim $word {.,;:()'"}]
        set net [$block findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
            set pin [$block findITerm $word]
            if {$pin ne "NULL"} {
                set net [$pin getNet]
            }
        }
        if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set blocked [$net getName] $net
        }
    }
    if {[dict size $blocked] == 0} {
        puts "ERROR: DRT-1231 names no untouched net"
        exit 1
    }
    dict for {name net} $blocked {
        puts "eco: reroute $name (DRT-1231)"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name $net
    }
}
global_connect

# Stop on any violation left in this route's own report
write_clean_route eco $flow_dir/reports/${stem}_violations.rpt $output
