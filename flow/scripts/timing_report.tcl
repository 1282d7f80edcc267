# Extracted timing report

set report_start [clock seconds]
set block [ord::get_db_block]

proc report_error {message} {
    puts "ERROR: timing: $message"
    exit 1
}

# Read a worst slack in ps, failing when nothing is constrained
proc worst_slack_ps {corner side} {
    set slack [sta::worst_slack -corner $corner -$side]
    if {abs($slack) > 1e6} {
        report_error "no constrained $side path at corner $corner"
    }
    return $slack
}

# Count the endpoints with negative slack
proc violating_endpoints {corner side} {
    set count 0
    foreach end [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end slack] < 0} {
            incr count
        }
    }
    return $count
}

# Read the rising clock arrival at a pin for one corner
# A vertex holds the paths of every corner, and a path names its corner only in the second
# field of its tag, so the tag is read to pick the corner.
proc clock_arrival {pin corner side} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || ($side eq "max" && $time > $arrival) || ($side eq "min" && $time < $arrival)} {
            set arrival $time
        }
    }
    $paths finish
    if {$arrival eq ""} {
        report_error "no $side clock arrival at [get_full_name $pin] at corner $corner"
    }
    return $arrival
}

# Split a path into cell and wire delay and find the clock arrival at each end
# The data path starts after the launch register's clock pin, so its clock-to-output arc is
# added to the cell delay. A port start has no launch pin and returns an empty launch arrival.
proc path_figures {end corner side} {
    set start [get_property $end startpoint]
    set points [get_property $end points]
    set launch ""
    set cell 0.0
    set stages 0
    if {![$start is_top_level_port]} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock]
        if {[llength $clock_pin] != 1} {
            report_error "no single clock pin at startpoint [get_full_name $start]"
        }
        set launch [clock_arrival $clock_pin $corner $side]
        set cell [expr {[sta::time_sta_ui [[lindex $points 0] arrival]] - $launch}]
        set stages 1
    }
    set wire 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set delay [expr {[sta::time_sta_ui [$point arrival]] - [sta::time_sta_ui [$previous arrival]]}]
        set pin [$point pin]
        set from [[$previous pin] instance]
        if {![$pin is_top_level_port] && $from ne "NULL" && [get_full_name [$pin instance]] eq [get_full_name $from]} {
            set cell [expr {$cell + $delay}]
            incr stages
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $point
    }
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    return [list $stages $cell $wire $launch $capture [sta::time_sta_ui [$end slack]] \
        $start [get_property $end endpoint]]
}

# Read a port's launch arrival from the external delay row of its report
# The port budgets count from a reference clock pin that the path object does not hold. The
# report frees every path end found before it, so it runs only after their figures are read.
proc port_launch {start finish corner side} {
    tee -quiet -variable text [list report_checks -corner $corner -path_delay $side \
        -from $start -to $finish -format full_clock_expanded]
    if {![regexp -line {(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S*\s*input external delay} $text all delay time]} {
        report_error "no external delay row for [get_full_name $start]"
    }
    return [expr {$time - $delay}]
}

# Find the flops behind each clock gate, through the tree's buffers
# The tree's dummy loads (clkload*) are buffers and inverters with a floating output, and
# the walk ends at them.
proc gated_flops {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend flops [$inst getName]/[[$term getMTerm] getName]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend flops {*}[gated_flops $output]
            }
        }
    }
    return $flops
}

# Check the session
foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
        report_error "corner $corner is not defined"
    }
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
if {![llength $clock_nets]} {
    report_error "no net of signal type CLOCK"
}

# Check the clock parasitics at both corners
foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
        report_error "no timing pin for the driver of clock net [$net getName]"
    }
    foreach corner {slow fast} {
        if {![sta::parasitics_annotated $pin [sta::find_scene $corner]]} {
            report_error "clock net [$net getName] has no parasitics at corner $corner"
        }
    }
}
set clock [get_clocks -quiet clk]
if {$clock eq "" || ![get_property $clock is_propagated]} {
    report_error "clock clk is missing or not propagated"
}

# Report slack in functional mode
puts "timing: slack, func mode, scan_en at 0"
puts [format "  setup SS  %7.1f ps, TNS %.1f ps, %d violating endpoints" [worst_slack_ps slow max] \
    [sta::total_negative_slack -corner slow -max] [violating_endpoints slow max]]
foreach {corner label} {slow SS fast FF} {
    puts [format "  hold  %s  %7.1f ps, TNS %.1f ps, %d violating endpoints" $label [worst_slack_ps $corner min] \
        [sta::total_negative_slack -corner $corner -min] [violating_endpoints $corner min]]
}

# Report hold with scan_en free
unset_case_analysis [get_ports scan_en]
puts "timing: hold, func mode, scan_en free"
foreach {corner label} {slow SS fast FF} {
    puts [format "  hold  %s  %7.1f ps, TNS %.1f ps, %d violating endpoints" $label [worst_slack_ps $corner min] \
        [sta::total_negative_slack -corner $corner -min] [violating_endpoints $corner min]]
}
set_case_analysis 0 [get_ports scan_en]

# Update the arrivals after the case change
# The vertex path iterator below reads arrivals as they stand and does not update them.
sta::worst_slack_cmd max

# Collect the clock sinks by kind
set sinks [dict create scan {} gate {} sram {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        dict lappend sinks scan [$inst getName]/CLK
    } elseif {[string match ICG* [$master getName]]} {
        dict lappend sinks gate [$inst getName]
    } elseif {[$master isBlock]} {
        dict lappend sinks sram [$inst getName]/clk
    }
}
dict for {kind names} $sinks {
    if {![llength $names]} {
        report_error "no $kind clock sinks in the block"
    }
}

# Find the flops of each clock gate
set gate_flops {}
foreach gate [dict get $sinks gate] {
    set flops [gated_flops [[[$block findInst $gate] findITerm GCLK] getNet]]
    if {![llength $flops]} {
        report_error "clock gate $gate drives no flop"
    }
    dict set gate_flops $gate $flops
}

# Report the late clock arrival at every sink
puts "timing: clock insertion delay, late arrival, min and max over the sinks"
foreach {corner label} {slow SS fast FF} {
    set arrivals {}
    foreach {kind pin_suffix title} {scan "" "scan flops" gate /CLK "clock gates" sram "" "SRAM clk pins"} {
        set times {}
        foreach name [dict get $sinks $kind] {
            set time [clock_arrival [get_pins $name$pin_suffix] $corner max]
            dict set arrivals $name$pin_suffix $time
            lappend times $time
        }
        puts [format "  %s  %-13s %5d sinks  %6.1f to %6.1f ps" $label $title [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    # Compare each gate with its own flops
    set earliest_leads {}
    set latest_leads {}
    dict for {gate flops} $gate_flops {
        set times {}
        foreach flop $flops {
            if {![dict exists $arrivals $flop]} {
                dict set arrivals $flop [clock_arrival [get_pins $flop] $corner max]
            }
            lappend times [dict get $arrivals $flop]
        }
        set gate_time [dict get $arrivals $gate/CLK]
        lappend earliest_leads [expr {[tcl::mathfunc::min {*}$times] - $gate_time}]
        lappend latest_leads [expr {[tcl::mathfunc::max {*}$times] - $gate_time}]
    }
    puts [format "  %s  gate ahead of its earliest flop %6.1f to %6.1f ps, of its latest flop %6.1f to %6.1f ps" $label \
        [tcl::mathfunc::min {*}$earliest_leads] [tcl::mathfunc::max {*}$earliest_leads] \
        [tcl::mathfunc::min {*}$latest_leads] [tcl::mathfunc::max {*}$latest_leads]]
}

# Report the ten worst setup paths at SS
set setup_ends [lrange [find_timing_paths -corner slow -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
if {![llength $setup_ends]} {
    report_error "no setup path at SS"
}
set rows {}
foreach end $setup_ends {
    lappend rows [path_figures $end slow max]
}
puts "timing: ten worst setup paths at SS (ps)"
puts "    slack stages    cell    wire wire%  launch capture   skew  startpoint -> endpoint"
foreach row $rows {
    lassign $row stages cell wire launch capture slack start finish
    if {$launch eq ""} {
        set launch [port_launch $start $finish slow max]
    }
    puts [format "  %7.1f %6d %7.1f %7.1f %5.1f %7.1f %7.1f %6.1f  %s -> %s" $slack $stages $cell $wire \
        [expr {100.0 * $wire / ($cell + $wire)}] $launch $capture [expr {$capture - $launch}] \
        [get_full_name $start] [get_full_name $finish]]
}

# Report the skew of the ten worst hold paths at FF
set hold_ends [lrange [find_timing_paths -corner fast -path_delay min -group_path_count 10 -sort_by_slack] 0 9]
if {![llength $hold_ends]} {
    report_error "no hold path at FF"
}
set rows {}
foreach end $hold_ends {
    lappend rows [path_figures $end fast min]
}
puts "timing: ten worst hold paths at FF (ps)"
puts "    slack  launch capture   skew  startpoint -> endpoint"
foreach row $rows {
    lassign $row stages cell wire launch capture slack start finish
    if {$launch eq ""} {
        set launch [port_launch $start $finish fast min]
    }
    puts [format "  %7.1f %7.1f %7.1f %6.1f  %s -> %s" $slack $launch $capture [expr {$capture - $launch}] \
        [get_full_name $start] [get_full_name $finish]]
}

# Report the clock gates' enable slack
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
puts "timing: clock gate enables, func mode, [llength $enables] ENA pins"
foreach {corner label side check} {slow SS max setup fast FF min hold} {
    set end [lindex [find_timing_paths -to $enables -corner $corner -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} {
        report_error "no $check check at the clock gate enables at $label"
    }
    puts [format "  %-5s %s %7.1f ps at %s" $check $label [sta::time_sta_ui [$end slack]] \
        [get_full_name [get_property $end endpoint]]]
}

# Report the clock nets' routing rules
set rule_nets [dict create]
foreach net $clock_nets {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict incr rule_nets [$rule getName]
    }
}
puts "timing: clock net routing rules"
set rule_count [tcl::mathop::+ 0 {*}[dict values $rule_nets]]
puts "  $rule_count of [llength $clock_nets] clock nets have a non-default rule"
foreach rule [lsort [dict keys $rule_nets]] {
    puts "  [dict get $rule_nets $rule] nets use $rule"
}
puts "timing: report done in [expr {[clock seconds] - $report_start}] s"
