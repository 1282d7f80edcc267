# Hand-off timing model read back at the top

set folder $::env(HANDOFF_CHECK_DIR)
set reference_folder $::env(HANDOFF_CHECK_REFERENCE)
set scene $::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
set model $folder/comp_slice_$scene.lib
set early_model $folder/comp_slice_${scene}_early.lib
set reference $reference_folder/model_arrivals_$scene.txt
set derates $reference_folder/derates_$scene.txt
set tolerance 1.0

# Read the block's own clock-to-output
set stream [open $reference]
set expected {}
foreach line [split [read $stream] \n] {
    if {[regexp {^#|^\s*$} $line]} {
        continue
    }
    if {![regexp {^(\S+) (rise|fall) ([-0-9.]+) ([-0-9.]+)$} $line -> port edge earliest latest]} {
        error "unparsed line in $reference: $line"
    }
    dict set expected $port $edge [list $earliest $latest]
}
close $stream
if {![dict size $expected]} {
    error "$reference holds no output"
}

# Read the block's own setup and hold times with its derates
set stream [open $derates]
set required {}
foreach line [split [read $stream] \n] {
    if {[regexp {^#|^\s*$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(input|output)\s+(\w+)\s+(rise|fall)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line \
            -> port direction figure edge derated plain -]} {
        error "unparsed line in $derates: $line"
    }
    if {$direction eq "input"} {
        if {$figure ni {setup hold}} {
            error "$derates gives input $port a $figure figure"
        }
        dict set required $port $figure $edge [list $derated $plain]
    }
}
close $stream
if {![dict size $required]} {
    error "$derates holds no input"
}

# Wrap the model in a top with the same ports
# The ports and their widths come from the hand-off netlist's module header.
set stream [open $folder/comp_slice.v]
set netlist [read $stream]
close $stream
if {![regexp {module comp_slice \(([^;]*)\);} $netlist -> names]} {
    error "$folder/comp_slice.v has no module comp_slice"
}
set wrapper "module comp_slice_top ($names);\n"
set connections {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist] {
    append wrapper " $direction $range$name;\n"
    lappend connections ".$name\($name\)"
}
append wrapper " comp_slice block ([join $connections {, }]);\nendmodule\n"
set wrapper_file $reference_folder/comp_slice_top_$scene.v
set stream [open $wrapper_file w]
puts $stream $wrapper
close $stream

# Time the models alone, the latest for setup and the earliest for hold
# OpenROAD links a netlist only against LEF masters, so the block's abstract is read too. The
# clock is propagated, because with an ideal clock OpenSTA takes the model's clock tree path off
# its arcs.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $folder/comp_slice.lef
read_liberty -max $model
read_liberty -min $early_model
read_verilog $wrapper_file
link_design comp_slice_top
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [all_outputs]
sta::worst_slack_cmd max

# Compare each output's earliest and latest arrival with the block's
set checked 0
set largest 0.0
set failures {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $expected $name]} {
        continue
    }
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        lassign [dict get $expected $name $edge] earliest latest
        foreach side {min max} want [list $earliest $latest] {
            set found {}
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                lappend found [sta::time_sta_ui [[$paths next] arrival]]
            }
            $paths finish
            if {![llength $found]} {
                lappend failures "$name $edge $side: no arrival from the model"
                continue
            }
            set got [tcl::mathfunc::$side {*}$found]
            set largest [expr {max($largest, abs($got - $want))}]
            if {abs($got - $want) > $tolerance} {
                lappend failures [format "%s %s %s: model %.3f ps, block %.3f ps" $name $edge $side $got $want]
            }
            incr checked
        }
    }
}
if {$checked != 4 * [dict size $expected]} {
    lappend failures "checked $checked arrivals of [dict size $expected] outputs, not four each"
}

set arrival_failures [llength $failures]
puts [format "check_handoff_models: %s clock-to-output of %d outputs, largest difference %.3f ps" $scene [dict size $expected] $largest]

# Time every input of the top from a zero input delay
# The setup time that the top sees is then the period less the slack, and the hold time the
# negated slack, with the latest model for setup and the earliest for hold.
set period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
sta::worst_slack_cmd max
set seen {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            set arrival [get_property [lindex [get_property $end points] 0] arrival]
            set slack [get_property $end slack]
            if {[$end min_max] eq "max"} {
                dict set seen $name setup $edge [expr {$period - $arrival - $slack}]
            } else {
                dict set seen $name hold $edge [expr {$arrival - $slack}]
            }
        }
    }
}

# Compare each input's setup and hold with the derated block, group by group
# A time shorter than the block's by more than the tolerance is a miss, because the top would
# accept an arrival that the block's own sign-off rejects.
dict for {name figures} $required {
    dict for {figure edges} $figures {
        foreach edge [dict keys $edges] {
            if {![dict exists $seen $name $figure $edge]} {
                lappend failures "$name $figure $edge: the block times it, but the models give the top no $figure check"
            }
        }
    }
}
set checked_arcs 0
dict for {name figures} $seen {
    set group other
    foreach pattern {cmd_* pix_* tile_*} {
        if {[string match $pattern $name]} {
            set group $pattern
            break
        }
    }
    incr group_pins($group)
    dict for {figure edges} $figures {
        dict for {edge value} $edges {
            if {![dict exists $required $name $figure $edge]} {
                lappend failures "$name $figure $edge: the models give the top a $figure check that the block does not have"
                continue
            }
            lassign [dict get $required $name $figure $edge] derated plain
            set over [expr {$value - $derated}]
            if {$over < -$tolerance} {
                lappend failures [format "%s %s %s: model %.3f ps, derated block %.3f ps" $name $figure $edge $value $derated]
            }
            lappend group_over($group,$figure) $over
            lappend group_ocv($group,$figure) [expr {$value - $plain}]
            incr checked_arcs
        }
    }
}
foreach group {cmd_* pix_* tile_* other} {
    if {![info exists group_pins($group)]} {
        continue
    }
    set parts {}
    foreach figure {setup hold} {
        if {![info exists group_over($group,$figure)]} {
            lappend parts "no $figure"
            continue
        }
        lappend parts [format "%s %+.3f to %+.3f ps against the derated block, OCV up to %.1f ps" $figure \
            [tcl::mathfunc::min {*}$group_over($group,$figure)] [tcl::mathfunc::max {*}$group_over($group,$figure)] \
            [tcl::mathfunc::max {*}$group_ocv($group,$figure)]]
    }
    puts "check_handoff_models: $scene inputs $group ($group_pins($group) pins): [join $parts {; }]"
}

# Report
foreach failure [lrange $failures 0 9] {
    puts "FAIL: $failure"
}
if {[llength $failures] > 10} {
    puts "FAIL: and [expr {[llength $failures] - 10}] more"
}
if {[llength $failures]} {
    puts "check_handoff_models: FAIL, $scene has $arrival_failures arrivals more than $tolerance ps from the block and [expr {[llength $failures] - $arrival_failures}] setup or hold checks looser than the derated block by more than $tolerance ps or missing"
    exit 1
}
puts "check_handoff_models: PASS, $scene clock-to-output of [dict size $expected] outputs within $tolerance ps of the block, and $checked_arcs setup and hold checks of [dict size $seen] inputs no more than $tolerance ps looser than the derated block"
