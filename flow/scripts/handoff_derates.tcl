# Block derates against the timing models

source flow/scripts/handoff_corner.tcl
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set model_file $::env(HANDOFF_MODEL)
set output $::env(HANDOFF_OUTPUT)
set prefix "handoff_derates: $tag $mode"

# Write the mode's constraints without driving cells and output loads, as the models were written
set source constraints/comp_slice_$mode.sdc
set views_sdc $work/comp_slice_${mode}_derates_$corner.sdc
set stream [open $source]
set lines [split [read $stream] \n]
close $stream
set kept {}
set dropped {set_driving_cell 0 set_load 0}
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "$source continues a $command over several lines"
        }
        dict incr dropped $command
        continue
    }
    lappend kept $line
}
dict for {command count} $dropped {
    if {!$count} {
        error "$source holds no $command, so it does not match the constraints of the models"
    }
}
if {![regexp -line {^\s*set_timing_derate\s} [join $kept \n]]} {
    error "$source sets no timing derate"
}
file mkdir $work [file dirname $output]
set stream [open $views_sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "$prefix: $views_sdc holds $source without its set_driving_cell and set_load lines"

read_mode_constraints $views_sdc

# Take the clock
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    error "$views_sdc defines [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
set clock_ports [get_full_name [get_property [lindex $clocks 0] sources]]

# Drop the clock uncertainty
# The setup and hold arcs of the models leave the uncertainty out, and the top adds its own.
set_clock_uncertainty -setup 0 [get_clocks $clock]
set_clock_uncertainty -hold 0 [get_clocks $clock]
puts [format "%s: clock %s, period %.1f ps, uncertainty set to 0 ps" $prefix $clock $period]

# Sort the ports into groups
set patterns {cmd_* pix_* tile_*}
set group_names [concat $patterns other]
foreach direction {input output} {
    set groups($direction) {}
    foreach port [get_ports -filter "direction == $direction" *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set group other
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $pattern
                break
            }
        }
        dict lappend groups($direction) $group $name
    }
    foreach group $group_names {
        if {![dict exists $groups($direction) $group]} {
            error "no $direction port falls in group $group"
        }
        puts "$prefix: ${direction}s $group, [llength [dict get $groups($direction) $group]] ports"
    }
}

# Read the worst paths of every port, by edge at the port
# An input gives the setup time that its late paths ask for at the clk port (period less arrival
# and slack) and the hold time of its early paths (arrival less slack). An output gives its
# latest and earliest arrival after the clk edge. The result is a dict of port, figure and edge.
# Inputs are timed by their path ends. Once the constraints have changed, OpenSTA gives a port
# without timed fanout a required time of 0 instead of none, so the slack at the port is not used.
proc measure_ports {groups_variable clock period} {
    upvar $groups_variable groups
    set figures {}
    sta::worst_slack_cmd max
    foreach name [concat {*}[dict values $groups(input)]] {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max \
                -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay]} {
                    error "$name reaches an output, for which the model has no check"
                }
                set first [lindex [get_property $end points] 0]
                if {[get_full_name [get_property $first pin]] ne $name} {
                    error "a path from $name starts at [get_full_name [get_property $first pin]]"
                }
                set arrival [get_property $first arrival]
                set slack [get_property $end slack]
                if {[$end min_max] eq "max"} {
                    dict set figures $name setup $edge [expr {$period - $arrival - $slack}]
                } else {
                    dict set figures $name hold $edge [expr {$arrival - $slack}]
                }
            }
        }
    }
    foreach name [concat {*}[dict values $groups(output)]] {
        set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
        foreach edge {rise fall} {
            foreach side {max min} {
                set arrivals {}
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^]) } [$path tag] -> launch launch_edge]
                            || $launch ne $clock || $launch_edge ne "^"} {
                        error "$name has a path that is not launched by the rise of $clock: [$path tag]"
                    }
                    lappend arrivals [sta::time_sta_ui [$path arrival]]
                }
                $paths finish
                if {[llength $arrivals]} {
                    dict set figures $name $side $edge [tcl::mathfunc::$side {*}$arrivals]
                }
            }
        }
    }
    return $figures
}

# Measure with the block's own derates, then without them
puts "$prefix: measuring the ports with the derates of $source"
set derated [measure_ports groups $clock $period]
unset_timing_derate
puts "$prefix: measuring the ports without derates"
set plain [measure_ports groups $clock $period]

# Read the models' arcs
# Setup and hold arcs are scalars by edge of the input. An output has one clock arc in each
# model, a table over its load: the latest model's for late paths, the earliest model's for early.
set arcs {}
set load_unit ""
foreach {file arc_name} [list $model_file arc [file rootname $model_file]_early.lib early_arc] {
    puts "$prefix: reading $file"
    set stream [open $file]
    set model_lines [split [read $stream] \n]
    close $stream
    set pin ""
    set type ""
    set related ""
    set table ""
    foreach line $model_lines {
        if {[regexp {capacitive_load_unit\s*\(([^)]*)\)} $line -> load_unit]} {
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set related ""
            continue
        }
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            continue
        }
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            continue
        }
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table]} {
            set index {}
            continue
        }
        if {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
            continue
        }
        if {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> numbers]} {
            if {![regexp {"\);\s*$} $line]} {
                error "$file has a table of more than one row on $pin"
            }
            if {$type in {setup_rising hold_rising rising_edge}} {
                if {$related ne $clock} {
                    error "$file relates a $type arc of $pin to $related, not $clock"
                }
                set figure [dict get [list setup_rising setup hold_rising hold rising_edge $arc_name] $type]
                set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
                if {$figure ne $arc_name && $arc_name eq "early_arc"} {
                    set table ""
                    continue
                }
                dict set arcs $pin $figure $edge [list $index [split [string map {" " ""} $numbers] ,]]
            }
            set table ""
        }
    }
}
if {[string map {" " ""} $load_unit] ne "1,fF"} {
    error "$model_file gives loads in ($load_unit), not (1,fF)"
}
if {![dict size $arcs]} {
    error "the models give no setup, hold or clock arcs"
}

# Look up an arc at a load, linear between the nearest two indices
proc model_value {arc load} {
    lassign $arc index values
    if {[llength $values] == 1 && ![llength $index]} {
        return [lindex $values 0]
    }
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "a model table has [llength $index] indices and [llength $values] values"
    }
    set upper 1
    while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
        incr upper
    }
    set x0 [lindex $index [expr {$upper - 1}]]
    set x1 [lindex $index $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Read the model's figure for each port
# The setup and hold arcs carry the block's derates, and the clock-to-output arcs do not. The
# output arcs are read at the load that the constraints put on each port, none once set_load is out.
set largest_difference 0.0
set model {}
set report {}
foreach direction {input output} {
    foreach name [concat {*}[dict values $groups($direction)]] {
        set timed [expr {[dict exists $plain $name] || [dict exists $derated $name]}]
        set modelled [dict exists $arcs $name]
        if {$timed != $modelled} {
            error "$name is [expr {$timed ? "" : "not "}]timed in the block but has [expr {$modelled ? "" : "no "}]arcs in the model"
        }
        if {!$timed} {
            continue
        }
        foreach figures [list $plain $derated] {
            if {![dict exists $figures $name]} {
                error "$name is timed only with or only without the derates"
            }
            dict for {figure edges} [dict get $figures $name] {
                foreach edge [dict keys $edges] {
                    if {![dict exists $plain $name $figure $edge] || ![dict exists $derated $name $figure $edge]} {
                        error "$name $figure $edge is timed only with or only without the derates"
                    }
                }
            }
        }
        if {$direction eq "output"} {
            set port [get_ports $name]
            set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        }
        dict for {figure edges} [dict get $plain $name] {
            dict for {edge value} $edges {
                set arc_figure [expr {$direction eq "input" ? $figure : ($figure eq "min" ? "early_arc" : "arc")}]
                if {![dict exists $arcs $name $arc_figure $edge]} {
                    error "$name has a $figure figure on $edge but the model has no $arc_figure arc for it"
                }
                set arc [dict get $arcs $name $arc_figure $edge]
                if {$direction eq "input"} {
                    set expected [model_value $arc 0]
                    set difference [expr {abs($expected - [dict get $derated $name $figure $edge])}]
                    set largest_difference [expr {max($largest_difference, $difference)}]
                } else {
                    set expected [model_value $arc $load]
                }
                dict set model $name $figure $edge $expected
                lappend report [format "%-14s %-9s %-6s %-4s %9.3f %9.3f %9.3f" $name $direction $figure $edge \
                    [dict get $derated $name $figure $edge] $value $expected]
            }
        }
    }
}
puts [format "%s: the setup and hold arcs of the model differ from the block with derates by up to %.3f ps" $prefix $largest_difference]

# Write the figures of every port
set stream [open $output w]
puts $stream "# comp_slice $mode at $tag, [file tail $model_file] and its earliest model against the block's own timing in ps, without uncertainty"
puts $stream "# Setup and hold times of an input count from the clk port. The max and min of an output are its arrivals."
puts $stream [format "# %-12s %-9s %-6s %-4s %9s %9s %9s" port direction figure edge derated plain model]
puts $stream [join $report \n]
close $stream
puts "$prefix: wrote $output ([llength $report] lines)"

# Find the largest time that a group leaves out
# A positive figure is a later setup or hold time, a later maximum or an earlier minimum arrival
# than the reference gives.
proc group_worst {group names figure reference_variable} {
    upvar #0 derated derated
    upvar #0 $reference_variable reference
    set sign [expr {$figure eq "min" ? -1 : 1}]
    set worst {}
    foreach name $names {
        if {![dict exists $derated $name $figure]} {
            continue
        }
        dict for {edge value} [dict get $derated $name $figure] {
            set other [dict get $reference $name $figure $edge]
            set left [expr {$sign * ($value - $other)}]
            if {$worst eq "" || $left > [lindex $worst 0]} {
                set worst [list $left $name $edge $value $other]
            }
        }
    }
    if {$worst eq ""} {
        error "no port of group $group gives a $figure figure"
    }
    return $worst
}

# Report each group, then the corner
foreach figure {setup hold max min} {
    set overall($figure) {}
    set moved_most($figure) {}
}
set block_delay 0
set block_scale 0
foreach direction {input output} {
    foreach group $group_names {
        set names [dict get $groups($direction) $group]
        set timed 0
        foreach name $names {
            incr timed [dict exists $derated $name]
        }
        set parts {}
        foreach figure [expr {$direction eq "input" ? {setup hold} : {max min}}] {
            lassign [group_worst $group $names $figure model] left name edge value other
            set moved [lindex [group_worst $group $names $figure plain] 0]
            lappend parts [format "%s %+.1f ps (%s %s, %.1f derated, %.1f model), derates alone %+.1f ps" \
                $figure $left $name $edge $value $other $moved]
            if {$overall($figure) eq "" || $left > [lindex $overall($figure) 0]} {
                set overall($figure) [list $left $name]
            }
            if {$moved_most($figure) eq "" || $moved > $moved_most($figure)} {
                set moved_most($figure) $moved
            }
        }
        set longest ""
        if {$direction eq "output"} {
            set delay 0
            set scale 0
            foreach name $names {
                if {![dict exists $plain $name max]} {
                    continue
                }
                dict for {edge value} [dict get $plain $name max] {
                    set delay [expr {max($delay, $value)}]
                    set scale [expr {max($scale, [dict get $derated $name max $edge] / $value)}]
                }
            }
            set block_delay [expr {max($block_delay, $delay)}]
            set block_scale [expr {max($block_scale, $scale)}]
            set longest [format ", block delay up to %.1f ps, scaled by up to %.4f by the derates" $delay $scale]
        }
        puts "$prefix: ${direction}s $group ([llength $names] ports, $timed timed) left out: [join $parts {; }]$longest"
    }
}
puts [format "%s: summary, the model leaves out up to %+.1f ps of setup (%s), %+.1f ps of hold (%s), %+.1f ps on the latest output (%s) and %+.1f ps on the earliest output (%s)" \
    $prefix {*}$overall(setup) {*}$overall(hold) {*}$overall(max) {*}$overall(min)]
puts [format "%s: summary, the derates alone move setup by up to %+.1f ps, hold by %+.1f ps, the latest output by %+.1f ps and the earliest by %+.1f ps, and scale block output delays of up to %.1f ps by up to %.4f" \
    $prefix $moved_most(setup) $moved_most(hold) $moved_most(max) $moved_most(min) $block_delay $block_scale]
