# Hand-off timing model read back at the top

set folder $::env(HANDOFF_CHECK_DIR)
set reference_folder $::env(HANDOFF_CHECK_REFERENCE)
set scene $::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
set model $folder/comp_slice_$scene.lib
set early_model $folder/comp_slice_${scene}_early.lib
set reference $reference_folder/model_arrivals_$scene.txt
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

# Report
foreach failure [lrange $failures 0 9] {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "check_handoff_models: FAIL, [llength $failures] arrivals of comp_slice_$scene.lib and its earliest model more than $tolerance ps from the block"
    exit 1
}
puts "check_handoff_models: PASS, $scene earliest and latest clock-to-output of [dict size $expected] outputs within $tolerance ps of the block (largest difference [format %.3f $largest] ps)"
