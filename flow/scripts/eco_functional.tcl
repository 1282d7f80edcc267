# Compositor slice functional ECO

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/route_check.tcl
set flow_dir $::env(FLOW_DIR)
set input $::env(ECO_INPUT)
set patch $::env(ECO_PATCH)
set output $flow_dir/eco.odb
set prefix $::env(ECO_PREFIX)
file mkdir $flow_dir/reports
read_db $input
source $platform/setRC.tcl
set block [ord::get_db_block]
puts "eco: [file tail $input] has [llength [$block getInsts]] cells"

# Start incremental global routing before any edit
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
global_route -start_incremental

# Read the patch
set cells {}
set endpoints {}
set stream [open $patch]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        cell {lappend cells [lrange $line 1 end]}
        endpoint {lappend endpoints [lrange $line 1 end]}
        default {
            puts "ERROR: eco: line of $patch not understood: $line"
            exit 1
        }
    }
}
close $stream
puts "eco: patch has [llength $cells] cells and [llength $endpoints] register inputs"

# Index the registers by their name without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+_$} $name {} name
        dict set registers $name $inst
    }
}

# Find the net of a reference from the patch
set new_nets {}
set leaf_nets {}
proc patch_net {reference} {
    global block registers new_nets prefix
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block ${prefix}net_$name]
            }
            return [dict get $new_nets $name]
        }
        register {
            if {![dict exists $registers $name]} {
                puts "ERROR: eco: register $name of the patch is not in the database"
                exit 1
            }
            set iterm [[dict get $registers $name] findITerm $pin]
        }
        macro {
            set iterm [[$block findInst $name] findITerm $pin]
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        default {
            puts "ERROR: eco: reference $reference not understood"
            exit 1
        }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "ERROR: eco: $kind $name has no net on pin $pin"
        exit 1
    }
    dict set ::leaf_nets [[$iterm getNet] getName] [$iterm getNet]
    return [$iterm getNet]
}

# Take out the fill, keeping each fill cell's place
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [dict size $fill] fill cells taken out"

# Add the patch's cells and connect them
set touched {}
set added {}
set added_names {}
set number 0
foreach cell $cells {
    lassign $cell source master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts "ERROR: eco: no master $master_name"
        exit 1
    }
    set inst [odb::dbInst_create $block $master ${prefix}[incr number]]
    foreach {pin reference} $pins {
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend added $inst
    dict set added_names [$inst getName] 1
}

# Move each changed register input to its new cone
set old_nets {}
set removed_names {}
foreach endpoint $endpoints {
    lassign $endpoint name pin reference
    set iterm [[dict get $registers $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
        lappend old_nets $old
    }
    set net [patch_net $reference]
    $iterm connect $net
    dict set touched [$net getName] $net
}

# Sweep the gates that drive nothing any more
# Only the drivers of nets that lost a load are candidates, and each gate swept makes the
# drivers of its inputs candidates in turn. Registers, macros and physical cells stay.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "OUTPUT"} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}
set candidates {}
foreach net $old_nets {
    set driver [net_driver $net]
    if {$driver ne ""} {
        lappend candidates $driver
    }
}
set removed {}
while {[llength $candidates] > 0} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[dict exists $removed_names [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"
            || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] || ![drives_nothing $inst]} {
        continue
    }
    lappend removed [$inst getName]
    dict set removed_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
    set input_nets [lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach net $input_nets {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne ""} {
            lappend candidates $driver
        }
    }
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
global_connect
puts "eco: [llength $added] cells added, [llength $removed] cells swept"
foreach name [lsort $removed] {
    puts "eco: swept $name"
}

# Start each new cell at the middle of the cells it connects to
# A few passes let the cells inside a cone settle between their placed neighbours.
foreach inst $added {
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && ($pass > 0 || ![dict exists $added_names [$neighbour getName]])} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        }
    }
}

# Legalize the new cells with every other cell locked
proc legalize_new_cells {block added_names} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $added_names [$inst getName]]} {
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
}
legalize_new_cells $block $added_names

# Time the patched design from placement
# Every net is estimated from placement. The released extraction is not read, because nets
# that it does not name then lose their estimated wires and time far too fast.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
proc report_slack {label} {
    set setup_slack [sta::worst_slack -max -corner slow]
    unset_case_analysis [get_ports scan_en]
    set hold_slow [sta::worst_slack -min -corner slow]
    set hold_fast [sta::worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "eco: %s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $label $setup_slack $hold_slow $hold_fast]
}
report_slack placed

# Repair the new logic's setup with every released cell and net held
# The cones come from synthesis unsized and unbuffered. The repairs may resize the new cells
# and buffer the new nets, and nothing else; a released net cannot be buffered, because the
# resizer stops (RSZ-3006) on a load that it must not touch. The changed registers stay free
# for the same reason, and scan flops are not on the resizer's list of masters anyway. Hold is judged after routing,
# since the placement estimate of the clock nets moves hold by up to 50 ps.
set endpoint_names {}
foreach endpoint $endpoints {
    dict set endpoint_names [[dict get $registers [lindex $endpoint 0]] getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]] && ![dict exists $endpoint_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![string match ${prefix}*net_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
# The placement estimate of the first run read 10 ps less than the extraction, so setup is
# repaired with 20 ps in hand.
set new_logic_setup_margin 20
set before [lmap inst [$block getInsts] {$inst getName}]
repair_design -slew_margin 5
repair_timing -setup -setup_margin $new_logic_setup_margin -skip_buffer_removal
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Add the repairs' buffers to the new cells, then legalize them
set known {}
foreach name $before {
    dict set known $name 1
}
set buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        lappend added $inst
        dict set added_names [$inst getName] 1
        incr buffers
    }
}
puts "eco: repairs added $buffers cells"
legalize_new_cells $block $added_names
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
estimate_parasitics -placement
report_slack repaired
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Stop here for a trial of the placement and repairs
if {[info exists ::env(ECO_PLACE_ONLY)]} {
    write_db $flow_dir/eco_placed.odb
    puts "eco: wrote $flow_dir/eco_placed.odb, not routed"
    exit 0
}

# Remove the touched nets' wires and route them again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"
foreach name [lsort [dict keys $touched]] {
    puts "eco: reroute $name"
}
set report $flow_dir/reports/eco_violations.rpt
file delete $report
detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
global_connect

# Hand the new cells and the fill to the repair stage
set stream [open $flow_dir/eco_cells.tcl w]
puts $stream "# Cells added by the ECO stage and fill taken out, written by flow/scripts/eco_functional.tcl"
puts $stream [list set added_names [dict keys $added_names]]
puts $stream [list set endpoint_names [dict keys $endpoint_names]]
puts $stream [list set fill $fill]
close $stream
puts "eco: wrote $flow_dir/eco_cells.tcl"

# Stop on any violation left in this route's own report
write_clean_route eco $report $flow_dir/eco_route.odb
