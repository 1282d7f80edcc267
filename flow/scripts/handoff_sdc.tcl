# Hand-off constraints resolved on the final tree

source flow/scripts/handoff_corner.tcl
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set reference_file $::env(HANDOFF_REFERENCE)
set source constraints/comp_slice_$mode.sdc

# Read the block's own constraints with the tree built
read_mode_constraints $source

# Find the register that the port budgets count from
set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] != 1} {
    error "$source chose [llength $chosen] reference registers, not one"
}
set clock [lindex [split [lindex $chosen 0] ,] 0]
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
set reference_name [get_full_name $reference_pin]

# Take the clock arrival at that register, early and late
# An input or output delay with -reference_pin counts from the reference's rising clock arrival
# of the same analysis, so setup uses the late arrival and hold the early one.
set vertex [lindex [$reference_pin vertices] 0]
foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            lappend found [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "no $side clock arrival of $clock at $reference_name"
    }
    set arrival($side) [tcl::mathfunc::$side {*}$found]
}
puts [format "handoff: budgets of %s at %s count from %s, clock arrival %.3f ps early, %.3f ps late" \
    [file tail $source] $tag $reference_name $arrival(min) $arrival(max)]

# Rewrite the constraints with the budgets resolved
# A delay against the reference pin becomes a delay against the clk port, the budget plus the
# reference's arrival for an input and the budget less it for an output.
set stream [open $source]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set written {}
set variable ""
set resolved 0
set propagated 0
foreach line $lines {
    if {[llength $written] == 0} {
        lappend written "$line, hand-off at $tag"
        lappend written "# Written by flow/scripts/handoff_sdc.tcl from $source on the final database"
        lappend written "# [file tail $::env(HANDOFF_DB)] and its SPEF, with the $tag libraries. Do not edit."
        continue
    }
    if {[regexp {^\s*source\s} $line]} {
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> variable name]} {
        if {$name ne $clock} {
            error "$source counts budgets from clock $name, but the reference belongs to $clock"
        }
        lappend written "# The budgets count from $reference_name, the register nearest the mean clock"
        lappend written [format "# arrival at %s. clk reaches it %.3f ps (early) and %.3f ps (late) after the clk port, and" \
            $tag $arrival(min) $arrival(max)]
        lappend written "# each delay below is the budget plus that arrival on an input and the budget less it on an output."
        continue
    }
    if {$variable ne "" && [regexp "^set_(input|output)_delay \\{\\*\\}\\\$$variable (-max|-min) (\[0-9.\]+) (.+)\$" \
            $line -> direction side budget objects]} {
        set side [string range $side 1 end]
        if {$direction eq "input"} {
            set delay [expr {$budget + $arrival($side)}]
        } else {
            set delay [expr {$budget - $arrival($side)}]
        }
        lappend written [format "set_%s_delay -clock %s -%s %.3f %s" $direction $clock $side $delay $objects]
        incr resolved
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]
            || ($variable ne "" && [string first "\$$variable" $line] >= 0)} {
        error "$source has a line that the hand-off cannot resolve: $line"
    }
    lappend written $line

    # Propagate the clock through the built tree
    if {[regexp {^create_clock\s} $line]} {
        lappend written "# Time the clock through the block's own tree, which the netlist and SPEF hold."
        lappend written "set_propagated_clock \[get_clocks $clock\]"
        incr propagated
    }
}
if {!$resolved || $propagated != 1} {
    error "$source gave $resolved port delays and $propagated clocks to propagate"
}
set stream [open $output w]
puts $stream [join $written \n]
close $stream

puts "handoff: wrote $output ($resolved port delays resolved, [file size $output] bytes)"

# Find the worst slack of the paths from an input or to an output, or none
proc port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Record the block's own timing for the hand-off check
# One line a port gives its worst setup and hold slack, so that a port delay that moves any
# port's slack is found even where the port paths are not the worst.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set stream [open $reference_file w]
puts $stream "# Block timing of $source at $tag on [file tail $::env(HANDOFF_DB)], slack in ps"
puts $stream [format "worst %.3f %.3f" $setup $hold]
set clock_ports [get_full_name [get_property [get_clocks $clock] sources]]
set ports {}
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
    if {$name ni $clock_ports} {
        set port [dict get $ports $name]
        puts $stream "port $name [port_slack $port max] [port_slack $port min]"
    }
}
close $stream
puts [format "handoff: %s at %s with the block's own constraints, worst setup slack %.3f ps, worst hold slack %.3f ps" \
    [file tail $source] $tag $setup $hold]
