# Compositor slice functional ECO, repair on the extraction

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/route_check.tcl
source flow/scripts/eco_released.tcl
set flow_dir $::env(FLOW_DIR)
set prefix $::env(ECO_PREFIX)
set output $flow_dir/eco_filled.odb
read_db $flow_dir/eco_route.odb
source $platform/setRC.tcl
source $flow_dir/eco_cells.tcl
set block [ord::get_db_block]
set new_cells {}
foreach name $added_names {
    dict set new_cells $name 1
}

# Time the routed patch on its extraction, with nets that the repairs create estimated
# The extraction runs in a session of its own (flow/scripts/extract.tcl), because extracting
# drops the router's patches from the database in memory.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_route.spef
}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
proc slacks {} {
    set setup_slack [sta::worst_slack -max -corner slow]
    unset_case_analysis [get_ports scan_en]
    set hold_slow [sta::worst_slack -min -corner slow]
    set hold_fast [sta::worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return [list $setup_slack $hold_slow $hold_fast]
}
lassign [slacks] setup_slack hold_slow hold_fast
puts [format "eco_repair: routed and extracted: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $setup_slack $hold_slow $hold_fast]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Find the released nets with new loads that now break a slew or capacitance limit
unset_case_analysis [get_ports scan_en]
tee -variable checks [list report_check_types -max_slew -max_capacitance -violators]
set_case_analysis 0 [get_ports scan_en]
set violations 0
set overloaded {}
foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    incr violations
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "eco_repair: no pin $pin_name of the limit report in the database"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[string match ${prefix}*net_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [dict exists $new_cells [[$iterm getInst] getName]]} {
            dict set overloaded [$net getName] $net
        }
    }
}
puts "eco_repair: $violations slew or capacitance violations, [dict size $overloaded] on released nets with new loads"

# Find the registers whose released paths the new loads take below the flow's setup margin
# The ECO may spend a released path's slack down to the margin that the flow built 1.0 to. A
# path that ends below it, and that lost more than the ECO's own setup margin, needs its new
# loads moved. The slack before the ECO comes from the released database and its extraction
# (flow/scripts/eco_released_slack.tcl).
set excluded $new_cells
foreach name $endpoint_names {
    dict set excluded $name 1
}
set costly {}
set spent 0
set stream [open $flow_dir/released_slack.tcl]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] ne "released_slack"} {
        continue
    }
    lassign $line -> name before
    set now [released_slack $name $excluded slow]
    if {$now eq "" || $before - $now <= $eco_setup_margin} {
        continue
    }
    if {$now >= $setup_margin} {
        incr spent
        continue
    }
    dict set costly $name [list $before $now]
    puts [format "eco_repair: released paths from %s lose %.1f ps (%.1f ps before the ECO, %.1f ps now)" \
        $name [expr {$before - $now}] $before $now]
}
close $stream
puts "eco_repair: [dict size $costly] registers whose released paths lose more than $eco_setup_margin ps and end below\
    $setup_margin ps, $spent more that lose as much and keep $setup_margin ps"

# Move loads from a net to a new buffer or inverter driven from the source net
# The ECO's own nets are named PREFIX*net_*, which the repairs below rely on.
proc move_loads {source loads master x y kind number} {
    global block prefix
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}${kind}_$number]
    set net [odb::dbNet_create $block ${prefix}${kind}_net_$number]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Repair the new logic when a target is missed
# As before routing, only the ECO's own cells may be resized and only its own nets buffered.
if {$setup_slack < 0 || $hold_slow < $eco_hold_target || $hold_fast < $eco_hold_target || $violations > 0
        || [dict size $costly] > 0} {
    set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
    global_route -start_incremental

    # Give the new loads of such a register one buffer beside it
    # A released register's output pin is weak, and each new load and its wire slow every
    # released path from it. One buffer takes the place of all of them. Moving them to one of the
    # register's own buffers instead was tried on run 12's patch: the new paths then started
    # behind the buffer tree, failed by 63 ps, and the resizer stopped (ODB-0373) because it may
    # not touch the released net that it would have had to buffer.
    set isolated {}
    dict for {name slacks} $costly {
        set register [$block findInst $name]
        set net [[$register findITerm QN] getNet]
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [dict exists $new_cells [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            }
        }
        if {[llength $new_loads] == 0} {
            puts "eco_repair: $name has no new loads on its output, its released paths lost slack elsewhere"
            continue
        }
        lassign [$register getLocation] x y
        set buffer [move_loads $net $new_loads BUFx2_ASAP7_75t_SL $x $y leaf [expr {[dict size $isolated] + 1}]]
        dict set isolated [$net getName] $buffer
        puts "eco_repair: $name gives its [llength $new_loads] new loads to [$buffer getName] beside it"
    }

    # Give a buffer to the new loads of a released register whose released paths now fail
    # The new cones read some released registers again (the sequencer's scoreboard), and their
    # loads and wire can slow a released path from that register past its slack. A buffer
    # before the new loads leaves the released net as it was, apart from the buffer's input.
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        set end_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
        set start_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]]
        if {[dict exists $new_cells [$end_inst getName]] || [lsearch -exact $endpoint_names [$end_inst getName]] >= 0} {
            continue
        }
        set driver [$start_inst findITerm QN]
        if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
            continue
        }
        set net [$driver getNet]
        if {[dict exists $isolated [$net getName]]} {
            continue
        }
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [dict exists $new_cells [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            }
        }
        if {[llength $new_loads] == 0} {
            continue
        }
        set number [expr {[dict size $isolated] + 1}]
        lassign [$start_inst getLocation] x y
        set buffer [move_loads $net $new_loads BUFx2_ASAP7_75t_SL $x $y leaf $number]
        dict set isolated [$net getName] $buffer
        puts [format "eco_repair: %s gets a buffer for its %d new loads (released path to %s at %.1f ps)" \
            [$start_inst getName] [llength $new_loads] [$end_inst getName] [get_property $path_end slack]]
    }

    # Give a buffer at the driver to the far loads of a released net that breaks a limit
    # A released net that gains a new load is routed again as a whole, and its wire can come back
    # longer. In run 12, _00489_ grew from 20.8 to 25.4 fF, and a scan input 118 um from its
    # driver saw 366 ps of slew. The resizer cannot buffer a released net, so the buffer is placed here.
    set far_distance [expr {20 * [$block getDbUnitsPerMicron]}]
    dict for {net_name net} $overloaded {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "eco_repair: released net $net_name breaks a limit and has no driver"
        }
        lassign [[$driver getInst] getLocation] x y
        set far_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $far_distance} {
                lappend far_loads $iterm
            }
        }
        if {[llength $far_loads] == 0} {
            puts "eco_repair: released net $net_name breaks a limit but has no load more than 20 um from its driver"
            continue
        }
        set number [expr {[dict size $isolated] + 1}]
        set buffer [move_loads $net $far_loads BUFx4_ASAP7_75t_R $x $y far $number]
        dict set isolated "$net_name far" $buffer
        puts "eco_repair: released net $net_name gets a buffer for its [llength $far_loads] loads more than 20 um from its driver"
    }
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/eco_route.spef
    }
    dict for {name buffer} $isolated {
        dict set new_cells [$buffer getName] 1
    }
    set masters {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        } elseif {[lsearch -exact $endpoint_names [$inst getName]] < 0} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![string match ${prefix}*net_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    dict for {name buffer} $isolated {
        dict unset before [$buffer getName]
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
    set_case_analysis 0 [get_ports scan_en]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }

    # Collect the cells that the repairs added or resized
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set new_cells $name 1
            dict set changed $name $inst
        } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    puts "eco_repair: [dict size $changed] cells added or resized"

    # Legalize them with every other cell locked
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name]} {
            $inst setPlacementStatus [dict get $statuses $name]
        }
    }
    check_placement -verbose

    # Route the changed cells' nets again
    set touched {}
    dict for {name inst} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco_repair: [dict size $touched] nets rerouted"
    set report $flow_dir/reports/eco_repair_violations.rpt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
    global_connect
    write_clean_route eco_repair $report $flow_dir/eco_repaired.odb
} else {
    puts "eco_repair: the routed patch meets the targets, no repair"
}

# Put back every fill cell that no new cell covers
# The new cells are indexed by row, so each fill cell is compared only with its own row.
set rows {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped {}
dict for {name state} $fill {
    lassign $state master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span sx0 sx1
            if {$x < $sx1 && $sx0 < $x1} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
global_connect
puts "eco_repair: [llength $dropped] fill cells under new cells dropped, $restored put back"
foreach name [lsort $dropped] {
    puts "eco_repair: fill dropped $name"
}
write_db $output
puts "eco_repair: wrote $output"
