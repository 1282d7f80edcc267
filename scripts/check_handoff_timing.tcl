# Hand-off constraints against the block timing

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set folder $::env(HANDOFF_CHECK_DIR)
set reference_folder $::env(HANDOFF_CHECK_REFERENCE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]
set scene ${mode}_$corner
set sdc $folder/comp_slice_$scene.sdc
set reference_file $reference_folder/timing_$scene.txt
set tolerance 1.0
puts "check_handoff_timing: $sdc against $reference_file"

proc fail {message} {
    puts "FAIL: $message"
    puts "check_handoff_timing: FAIL"
    exit 1
}

foreach file [list $sdc $reference_file $folder/comp_slice.v $folder/comp_slice.spef] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Check that the constraints stand alone
set stream [open $sdc]
set text [read $stream]
close $stream
set outside {}
foreach line [split $text \n] {
    if {[regexp {^\s*(source|read_sdc)\s|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/} $line]} {
        lappend outside [string trim $line]
    }
}
if {[llength $outside]} {
    fail "[file tail $sdc] reaches outside the views: [lindex $outside 0]"
}

# Check that every case analysis and exception has its reason
# A reason is a comment sentence, ending in a period, in the same group of lines.
set missing {}
foreach group [regexp -all -inline {(?:[^\n]+\n?)+} $text] {
    if {[regexp -line {^\s*(set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\s} $group -> command]
            && ![regexp -line {^#.*\.\s*$} $group]} {
        lappend missing $command
    }
}
if {[llength $missing]} {
    fail "[file tail $sdc] has no written reason beside: $missing"
}

# Read the views alone, with the kit's cells at this corner and the SRAMs' views
# OpenROAD links a netlist only against LEF masters, so the kit's and the SRAMs' LEF are read too.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {L R SL} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${issue}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $folder/comp_slice.v
link_design comp_slice
read_spef $folder/comp_slice.spef
tee -variable messages [list read_sdc $sdc]
set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
if {[llength $warnings]} {
    fail "[file tail $sdc] gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# Read the block's own timing
set stream [open $reference_file]
set expected {}
while {[gets $stream line] >= 0} {
    if {[regexp {^worst (\S+) (\S+)$} $line -> setup hold]} {
        dict set expected worst [list $setup $hold]
    } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
        dict set expected $name [list $setup $hold]
    }
}
close $stream
if {![dict exists $expected worst] || [dict size $expected] < 2} {
    fail "$reference_file holds no worst slack or no ports"
}

# Find the worst slack of the paths from an input or to an output, or none
proc port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Compare two slacks, a port without paths only with another
set largest 0.0
proc differs {a b} {
    global tolerance largest
    if {$a eq "none" || $b eq "none"} {
        return [expr {$a ne $b}]
    }
    set largest [expr {max($largest, abs($a - $b))}]
    return [expr {abs($a - $b) > $tolerance}]
}

# Compare the worst slack, then each port's
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lassign [dict get $expected worst] block_setup block_hold
puts "check_handoff_timing: $scene worst setup slack $setup ps (block $block_setup ps), worst hold slack $hold ps (block $block_hold ps)"
set misses {}
if {[differs $setup $block_setup] || [differs $hold $block_hold]} {
    lappend misses "worst slack $setup/$hold ps against $block_setup/$block_hold ps"
}
set ports {}
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    dict set ports [get_full_name $port] $port
}
set compared 0
dict for {name slacks} $expected {
    if {$name eq "worst"} {
        continue
    }
    if {![dict exists $ports $name]} {
        lappend misses "$name is no port of comp_slice.v"
        continue
    }
    set port [dict get $ports $name]
    lassign $slacks block_setup block_hold
    set port_setup [port_slack $port max]
    set port_hold [port_slack $port min]
    if {[differs $port_setup $block_setup] || [differs $port_hold $block_hold]} {
        lappend misses "$name setup/hold slack $port_setup/$port_hold ps against $block_setup/$block_hold ps"
    }
    incr compared
}
foreach name [dict keys $ports] {
    if {![dict exists $expected $name] && [get_full_name [get_property [get_clocks] sources]] ne $name} {
        lappend misses "$name is not in $reference_file"
    }
}
foreach miss [lrange $misses 0 9] {
    puts "FAIL: $miss"
}
if {[llength $misses]} {
    puts "check_handoff_timing: FAIL, [llength $misses] differences over $tolerance ps in $scene"
    exit 1
}
puts [format "check_handoff_timing: PASS, %s worst slack and %d ports within %.1f ps of the block timing (largest difference %.3f ps)" \
    $scene $compared $tolerance $largest]
