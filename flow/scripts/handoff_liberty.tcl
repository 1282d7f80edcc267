# Hand-off timing model

source flow/scripts/handoff_corner.tcl
set work $::env(HANDOFF_WORK)
set output $::env(HANDOFF_OUTPUT)
set mode $::env(HANDOFF_MODE)

# Write the mode's constraints without driving cells and output loads
# write_timing_model would count the clock port's driver into every arc, and an input's driver
# into its setup and hold. It also builds each output's table over the load on top of the
# port's set_load, so that load would count twice. The top times its own drivers and loads.
set source constraints/comp_slice_$mode.sdc
set views_sdc $work/comp_slice_${mode}_views_$corner.sdc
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
        error "$source holds no $command, so it can't be taken out"
    }
}
set stream [open $views_sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "handoff: $views_sdc holds $source without its [dict get $dropped set_driving_cell] set_driving_cell and [dict get $dropped set_load] set_load lines"

read_mode_constraints $views_sdc

# Write the model
set library comp_slice_${mode}_$corner
set model $work/$library.lib
write_timing_model -library_name $library -cell_name comp_slice $model

# Declare the supply pins as power and ground
# write_timing_model lists VDD and VSS as plain inputs, which the top would take for signals.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
    error "$model gives no nom_voltage"
}
set text [string map [list $line "$line  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0);\n"] $text]
foreach {name type} {VDD primary_power VSS primary_ground} {
    set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    if {[string first $plain $text] < 0} {
        error "$model has no plain pin $name to turn into a supply pin"
    }
    set supply "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}\n"
    set text [string map [list $plain $supply] $text]
}

# Measure the setup and hold time of every input, with the derates and without them
# write_timing_model drops the derates of the constraints, so its setup and hold arcs leave out
# the block's OCV. A setup time counts from the clk port as the period less the input's arrival
# and slack, a hold time as the arrival less the slack. The clock uncertainty is set to 0,
# because the model's arcs leave it out and the top adds its own.
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_ports [get_full_name [get_property $clock sources]]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set input_names {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend input_names [get_full_name $port]
    }
}

proc measure_inputs {names period} {
    set figures {}
    sta::worst_slack_cmd max
    foreach name $names {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max \
                -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay]} {
                    error "$name reaches an output, for which the model has no check"
                }
                set arrival [get_property [lindex [get_property $end points] 0] arrival]
                set slack [get_property $end slack]
                if {[$end min_max] eq "max"} {
                    set figure setup
                    set value [expr {$period - $arrival - $slack}]
                } else {
                    set figure hold
                    set value [expr {$arrival - $slack}]
                }
                if {![dict exists $figures $name $figure $edge] || $value > [dict get $figures $name $figure $edge]} {
                    dict set figures $name $figure $edge $value
                }
            }
        }
    }
    return $figures
}

set derated_times [measure_inputs $input_names $period]
unset_timing_derate
set plain_times [measure_inputs $input_names $period]
puts "handoff: measured setup and hold of [dict size $derated_times] inputs with the derates and [dict size $plain_times] without"

# Add each input's OCV to its setup and hold arcs
# Each arc grows by its own pin's margin, the derated time less the plain one, so the top reads
# the model without a derate of its own on it. The plain time must match the arc first, to show
# that both measure the same thing. Both models are written from this text, so they carry the
# same setup and hold arcs.
set tolerance 0.5
set written {}
set pin ""
set type ""
set edge ""
set margins {}
foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        set type ""
    }
    if {[regexp {^\s+timing\(\) \{$} $line]} {
        set type ""
        set edge ""
    }
    regexp {^\s+timing_type : (\w+);$} $line -> type
    regexp {^\s+(rise|fall)_constraint\(} $line -> edge
    if {$type in {setup_rising hold_rising} && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set figure [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        if {$edge eq ""} {
            error "$model gives $pin a $figure table outside a rise or fall constraint"
        }
        if {[llength [split $values ,]] != 1} {
            error "$model gives $pin a $figure $edge table of more than one value"
        }
        if {![dict exists $plain_times $pin $figure $edge] || ![dict exists $derated_times $pin $figure $edge]} {
            error "$model gives $pin a $figure $edge arc that the block does not time"
        }
        set before [dict get $plain_times $pin $figure $edge]
        if {abs($values - $before) > $tolerance} {
            error [format "%s gives %s %s %s as %.3f ps, the block without derates %.3f ps" $model $pin $figure $edge $values $before]
        }
        set margin [expr {[dict get $derated_times $pin $figure $edge] - $before}]
        if {$margin < 0} {
            error [format "%s %s %s is %.3f ps shorter with the derates" $pin $figure $edge [expr {-$margin}]]
        }
        dict set margins $pin $figure $edge $margin
        set line "$head[format %.5f [expr {$values + $margin}]]$tail"
    }
    lappend written $line
}
dict for {name figures} $derated_times {
    dict for {figure edges} $figures {
        foreach edge [dict keys $edges] {
            if {![dict exists $margins $name $figure $edge]} {
                error "the block times $name $figure $edge, but $model has no arc for it"
            }
        }
    }
}
set text [join $written \n]

# Report the largest margin of each group
dict for {name figures} $margins {
    set group other
    foreach pattern {cmd_* pix_* tile_*} {
        if {[string match $pattern $name]} {
            set group $pattern
            break
        }
    }
    incr group_pins($group)
    dict for {figure edges} $figures {
        lappend group_margins($group,$figure) {*}[dict values $edges]
    }
}
foreach group {cmd_* pix_* tile_* other} {
    if {![info exists group_pins($group)]} {
        continue
    }
    puts [format "handoff: OCV added to the arcs of inputs %s (%d pins), setup up to %.1f ps, hold up to %.1f ps" $group \
        $group_pins($group) [tcl::mathfunc::max {*}$group_margins($group,setup)] [tcl::mathfunc::max {*}$group_margins($group,hold)]]
}

# Measure the earliest and latest clock-to-output of every output
# write_timing_model gives each output one arc, from its latest path, and the top would time
# hold with it too. Both are taken without derates, as the model's clock-to-output arcs are.
unset_timing_derate
sta::worst_slack_cmd max
set arrivals {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            set found {}
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp { clk \^ } [$path tag]]} {
                    lappend found [sta::time_sta_ui [$path arrival]]
                }
            }
            $paths finish
            if {[llength $found]} {
                dict set arrivals $name $edge $side [tcl::mathfunc::$side {*}$found]
            }
        }
    }
}

# Write an earliest model beside the latest one
# OpenSTA keeps one arc of a pin pair, so the earliest arcs go into a model of their own, which
# the top reads as its hold library. Its output delays are the latest arc's less the gap between
# the latest and the earliest path at the pin, for each edge, because both paths end in the same
# output buffer. Transitions and every other arc are kept.
set written {}
set pin ""
set group {}
set shifted_outputs 0
foreach line [split $text \n] {
    if {![llength $group]} {
        regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
        if {$line eq "      timing() \{"} {
            set group [list $line]
        } else {
            lappend written $line
        }
        continue
    }
    lappend group $line
    if {$line ne "      \}"} {
        continue
    }
    set body [join $group \n]
    if {[regexp {timing_type : rising_edge;} $body]} {
        if {![regexp {related_pin : "clk";} $body]} {
            error "$model gives $pin an output arc from another pin than clk"
        }
        foreach edge {rise fall} {
            foreach side {min max} {
                if {![dict exists $arrivals $pin $edge $side]} {
                    error "$model gives $pin an arc, but the block has no $side $edge arrival there from clk"
                }
            }
            set gap($edge) [expr {[dict get $arrivals $pin $edge max] - [dict get $arrivals $pin $edge min]}]
        }
        set table ""
        set copied {}
        foreach copy $group {
            regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $copy -> table
            if {$table in {cell_rise cell_fall} && [regexp {^(\s+values\(")([^"]+)("\);)$} $copy -> head values tail]} {
                set edge [string range $table 5 end]
                set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $gap($edge)}]}]
                set copy "$head[join $shifted ,]$tail"
            }
            lappend copied $copy
        }
        set group $copied
        incr shifted_outputs
    }
    lappend written {*}$group
    set group {}
}
if {[llength $group]} {
    error "$model ends inside a timing group of $pin"
}
if {!$shifted_outputs} {
    error "$model has no output arc"
}
set early_text [join $written \n]
set heading "library ($library) \{"
if {[string first $heading $early_text] != 0} {
    error "$model does not begin with '$heading'"
}
set early_text "library (${library}_early) \{[string range $early_text [string length $heading] end]"
set early_output [file rootname $output]_early.lib
set stream [open $early_output w]
puts -nonewline $stream $early_text
close $stream
puts "handoff: wrote $early_output with the earliest clock-to-output of $shifted_outputs outputs"

# Record the arrivals that the model must give
set reference $work/model_arrivals_${mode}_$corner.txt
set stream [open $reference w]
puts $stream "# Clock-to-output of comp_slice at $tag in $mode without derates or external load, ps: port edge earliest latest"
dict for {name edges} $arrivals {
    dict for {edge sides} $edges {
        puts $stream [format "%s %s %.3f %.3f" $name $edge [dict get $sides min] [dict get $sides max]]
    }
}
close $stream

set stream [open $output w]
puts -nonewline $stream $text
close $stream

# Report the model
set pins [regexp -all {\n\s*pin\("} $text]
set arcs [regexp -all {timing\(\)} $text]
if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} $text -> early late]} {
    error "$output gives no clock insertion delay on clk"
}

# Compare the insertion delay with the tree's own
# The model gives the insertion without derates, from the clk port to the earliest and the
# latest register clock pin, so the derates are dropped for this measure.
unset_timing_derate
sta::worst_slack_cmd max
set earliest {}
set latest {}
foreach pin [all_registers -clock_pins] {
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set time [sta::time_sta_ui [$path arrival]]
            if {$side eq "min"} {
                set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
            } else {
                set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
            }
        }
        $paths finish
    }
}
if {$earliest eq "" || abs($earliest - $early) > 0.5 || abs($latest - $late) > 0.5} {
    error "$output gives clock insertion $early to $late ps, the tree $earliest to $latest ps"
}
puts [format "handoff: wrote %s (%d bytes), library %s at %s %.2f V, %d pins, %d arcs, clock insertion %.1f to %.1f ps as the tree has it" \
    $output [file size $output] $library $tag $voltage $pins $arcs $early $late]
