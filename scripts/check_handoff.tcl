# Hand-off pin check

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set folder build/handoff
if {[info exists ::env(HANDOFF_CHECK_DIR)]} {
    set folder $::env(HANDOFF_CHECK_DIR)
}
puts "check_handoff: views in $folder"
set misses 0

proc verdict {ok message} {
    global misses
    if {$ok} {
        puts "PASS: $message"
    } else {
        puts "FAIL: $message"
        incr misses
    }
}

# Compare two dicts of pin name to direction
proc compare {name_a pins_a name_b pins_b} {
    set only_a {}
    set only_b {}
    set turned {}
    dict for {pin direction} $pins_a {
        if {![dict exists $pins_b $pin]} {
            lappend only_a $pin
        } elseif {[dict get $pins_b $pin] ne $direction} {
            lappend turned "$pin $direction/[dict get $pins_b $pin]"
        }
    }
    dict for {pin direction} $pins_b {
        if {![dict exists $pins_a $pin]} {
            lappend only_b $pin
        }
    }
    set details {}
    foreach {label list} [list "only in $name_a" $only_a "only in $name_b" $only_b "direction differs" $turned] {
        if {[llength $list]} {
            lappend details "$label: [lrange $list 0 7][expr {[llength $list] > 8 ? " ..." : ""}]"
        }
    }
    verdict [expr {![llength $details]}] \
        "$name_a and $name_b have the same [dict size $pins_a] pins[expr {[llength $details] ? " ([join $details {; }])" : ""}]"
}

# Find the views
set scenes {func_ss func_ff shift_ss shift_ff}
set views {comp_slice.gds comp_slice.lef comp_slice.v comp_slice.spef comp_slice_scan.txt}
foreach scene $scenes {
    lappend views comp_slice_$scene.lib comp_slice_$scene.sdc
}
foreach view $views {
    if {![file exists $folder/$view]} {
        puts "FAIL: $folder/$view is missing"
        exit 1
    }
}

# Read the abstract's pins and blockages
puts "check_handoff: reading comp_slice.lef"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $folder/comp_slice.lef
set master [[ord::get_db] findMaster comp_slice]
if {$master eq "NULL"} {
    puts "FAIL: comp_slice.lef holds no macro comp_slice"
    exit 1
}
set tech [ord::get_db_tech]
proc level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign $signal_layers signal_low signal_high
lassign $supply_layers supply_low supply_high
set lef_pins {}
set supplies {}
set misplaced {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set low [level $signal_low]
    set high [level $signal_high]
    if {$type in {POWER GROUND}} {
        dict set supplies $name $type
        set low [level $supply_high]
        set high [level $supply_high]
    } else {
        dict set lef_pins $name [string tolower [$mterm getIoType]]
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer_level [[$box getTechLayer] getRoutingLevel]
            if {$layer_level < $low || $layer_level > $high} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique -command {apply {{a b} {expr {[level $a] - [level $b]}}}} $blocked]
verdict [expr {$supplies eq {VDD POWER VSS GROUND} || $supplies eq {VSS GROUND VDD POWER}}] \
    "comp_slice.lef supply pins: $supplies"
verdict [expr {![llength $misplaced]}] \
    "signal pins on $signal_low to $signal_high, supply pins on $supply_high[expr {[llength $misplaced] ? " (not: [lrange $misplaced 0 7])" : ""}]"
set expected {}
for {set index [level $signal_low]} {$index <= [level $supply_low]} {incr index} {
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] == $index} {
            lappend expected [$layer getName]
        }
    }
}
verdict [expr {$blocked eq $expected}] "comp_slice.lef blocks $blocked (expected $expected)"

# Read the pin shapes and labels of the layout
puts "check_handoff: reading comp_slice.gds"
set lef_shapes {}
set unit [$tech getDbUnitsPerMicron]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend lef_shapes "[$mterm getName] [[$box getTechLayer] getName]" \
                [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
        }
    }
}
set layers $platform/KLayout/asap7.lyt
if {[catch {exec klayout -b -r scripts/handoff_gds_pins.py -rd gds=$folder/comp_slice.gds -rd layers=$layers 2>@1} listing]} {
    puts "FAIL: the GDS pins could not be read: [string range $listing 0 300]"
    exit 1
}
set gds_shapes {}
set labels {}
set top ""
foreach line [split $listing \n] {
    if {[regexp {^PIN (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> net layer x0 y0 x1 y1]} {
        dict lappend gds_shapes "$net $layer" [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^LABEL (\S+) (\S+) (\S+) (\S+)$} $line -> text layer x y]} {
        lappend labels [list $text $layer $x $y]
    } else {
        regexp {^TOP (\S+)$} $line -> top
    }
}
verdict [expr {$top eq "comp_slice"}] "comp_slice.gds has the top cell '$top'"

# Compare the pin shapes of each pin and layer, to within 1 nm
proc same_shapes {a b} {
    if {[llength $a] != [llength $b]} {
        return 0
    }
    set order {apply {{p q} {
        foreach u $p v $q {
            if {abs($u - $v) > 0.0005} {
                return [expr {$u < $v ? -1 : 1}]
            }
        }
        return 0
    }}}
    foreach p [lsort -command $order $a] q [lsort -command $order $b] {
        foreach u $p v $q {
            if {abs($u - $v) > 0.001} {
                return 0
            }
        }
    }
    return 1
}
set differing {}
set shapes 0
foreach key [lsort -unique [concat [dict keys $lef_shapes] [dict keys $gds_shapes]]] {
    set in_lef [expr {[dict exists $lef_shapes $key] ? [dict get $lef_shapes $key] : {}}]
    set in_gds [expr {[dict exists $gds_shapes $key] ? [dict get $gds_shapes $key] : {}}]
    if {![same_shapes $in_lef $in_gds]} {
        lappend differing "$key ([llength $in_lef] in the LEF, [llength $in_gds] in the GDS)"
    }
    incr shapes [llength $in_lef]
}
set top_supplies 0
foreach net [dict keys $supplies] {
    if {[dict exists $gds_shapes "$net $supply_high"]} {
        incr top_supplies [llength [dict get $gds_shapes "$net $supply_high"]]
    }
}
verdict [expr {![llength $differing] && $top_supplies > 0}] \
    "comp_slice.lef and comp_slice.gds have the same $shapes pin shapes, $top_supplies of them supply pins on $supply_high[expr {[llength $differing] ? " (differ: [lrange $differing 0 5])" : ""}]"

# Check that every pin of the layout is labelled on its shape
set unlabelled [dict keys $gds_shapes]
set stray {}
foreach label $labels {
    lassign $label text layer x y
    set inside 0
    if {[dict exists $gds_shapes "$text $layer"]} {
        foreach box [dict get $gds_shapes "$text $layer"] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
            }
        }
    }
    if {$inside} {
        set unlabelled [lsearch -all -inline -not -exact $unlabelled "$text $layer"]
    } else {
        lappend stray "$text on $layer"
    }
}
verdict [expr {![llength $unlabelled] && ![llength $stray]}] \
    "every pin of comp_slice.gds has its label on a pin shape[expr {[llength $unlabelled] ? " (no label: [lrange $unlabelled 0 5])" : ""}][expr {[llength $stray] ? " (off the pins: [lrange $stray 0 5])" : ""}]"

# Read the netlist's ports
puts "check_handoff: reading comp_slice.v"
set stream [open $folder/comp_slice.v]
set inside 0
set netlist_pins {}
set unparsed {}
while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+comp_slice\s*\(} $line]} {
        set inside 1
        continue
    }
    if {!$inside} {
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\M} $line]} {
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} $line -> direction msb lsb name]} {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set netlist_pins "$name\[$bit\]" $direction
        }
    } elseif {[regexp {^\s*(input|output|inout)\s+([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} $line -> direction name]} {
        dict set netlist_pins $name $direction
    } else {
        lappend unparsed $line
    }
}
close $stream
verdict $inside "comp_slice.v holds module comp_slice"
verdict [expr {![llength $unparsed]}] "every port line of comp_slice.v parsed[expr {[llength $unparsed] ? " (not: [lrange $unparsed 0 3])" : ""}]"
compare comp_slice.lef $lef_pins comp_slice.v $netlist_pins

# Read each timing model's pins
foreach scene $scenes {
    lassign [split $scene _] mode corner
    set voltage [dict get {ss 0.63 ff 0.77} $corner]
    set view comp_slice_$scene.lib
    set library_name comp_slice_$scene
    puts "check_handoff: reading $view"

    # Read the model into the same session as the others
    # OpenSTA pairs models of one cell as its corners and warns (STA-1111) where the shift
    # models have scan_en arcs that the first model lacks. The warning is expected.
    read_liberty $folder/$view
    set library [sta::find_liberty $library_name]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell comp_slice]}]
    if {$cell eq "NULL"} {
        verdict 0 "$view holds cell comp_slice in library $library_name"
        continue
    }
    set liberty_pins {}
    foreach port [get_lib_pins $library_name/comp_slice/*] {
        if {![$port is_bus]} {
            dict set liberty_pins [get_full_name $port] [get_property $port direction]
        }
    }
    set liberty_supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            dict set liberty_supplies [$port name] [sta::liberty_port_direction $port]
        }
    }
    $ports finish
    compare comp_slice.v $netlist_pins $view $liberty_pins
    verdict [expr {[lsort -stride 2 $liberty_supplies] eq {VDD power VSS ground}}] \
        "$view supply pins: $liberty_supplies"
    set stream [open $folder/$view]
    set text [read $stream]
    close $stream
    set found [regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> nominal]
    verdict [expr {$found && $nominal == $voltage}] "$view is characterized at [expr {$found ? $nominal : {no}}] V ($voltage V expected)"

    # Check the insertion delay on clk
    set insertion [regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} \
        $text -> early late]
    verdict [expr {$insertion && $early <= $late}] \
        "$view gives the insertion delay on clk[expr {$insertion ? " ($early to $late ps)" : ""}]"

    # Check the arcs of the scan ports
    # The functional model holds scan_en at 0, so scan_en has no arc there.
    set arcs {}
    foreach {all name body} [regexp -all -inline {\n    pin\("([^"]+?)"\) \{\n(.*?)\n    \}} $text] {
        dict set arcs $name [regexp -all -inline {timing_type : (\w+);} $body]
    }
    set lacking {}
    dict for {name direction} $netlist_pins {
        set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set types [lmap {whole type} $types {set type}]
        if {[string match scan_in* $name] || ($name eq "scan_en" && $mode eq "shift")} {
            if {"setup_rising" ni $types || "hold_rising" ni $types} {
                lappend lacking $name
            }
        } elseif {[string match scan_out* $name] && "rising_edge" ni $types} {
            lappend lacking $name
        } elseif {$name eq "scan_en" && $mode eq "func" && [llength $types]} {
            lappend lacking "$name has arcs"
        }
    }
    verdict [expr {![llength $lacking]}] \
        "$view times scan_in and scan_out[expr {$mode eq "shift" ? " and scan_en" : ", not the held scan_en"}][expr {[llength $lacking] ? " (not: [lrange $lacking 0 7])" : ""}]"
}

# Check the scan description's header and chains
set stream [open $folder/comp_slice_scan.txt]
set text [read $stream]
close $stream
set chains [regexp -all -line {^chain \d+, scan_in\[\d+\] to scan_out\[\d+\], \d+ flops$} $text]
verdict [expr {[regexp {^# comp_slice scan chains\n# Generated by scripts/scan_description.tcl } $text] && $chains == $scan_chains}] \
    "comp_slice_scan.txt is generated by scripts/scan_description.tcl and lists $chains chains ($scan_chains expected)"

if {$misses} {
    puts "check_handoff: FAIL, $misses checks missed"
    exit 1
}
puts "check_handoff: PASS"
