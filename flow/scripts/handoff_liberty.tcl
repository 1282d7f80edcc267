# Hand-off timing model

source flow/scripts/handoff_corner.tcl
set work $::env(HANDOFF_WORK)
set output $::env(HANDOFF_OUTPUT)
set mode $::env(HANDOFF_MODE)

# Write the mode's constraints without driving cells
# write_timing_model would count the clock port's driver into every arc, and an input's driver
# into its setup and hold. The top times its own drivers.
set source constraints/comp_slice_$mode.sdc
set views_sdc $work/comp_slice_${mode}_views_$corner.sdc
set stream [open $source]
set lines [split [read $stream] \n]
close $stream
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "$source continues a set_driving_cell over several lines"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "$source holds no set_driving_cell, so the drivers can't be taken out"
}
set stream [open $views_sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "handoff: $views_sdc holds $source without its $dropped set_driving_cell lines"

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
