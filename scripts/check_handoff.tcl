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
foreach view {comp_slice.lef comp_slice.v comp_slice_ss.lib comp_slice_ff.lib} {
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
        set low [level $supply_low]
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
    "signal pins on $signal_low to $signal_high, supply pins on $supply_low to $supply_high[expr {[llength $misplaced] ? " (not: [lrange $misplaced 0 7])" : ""}]"
set expected {}
for {set index [level $signal_low]} {$index <= [level $supply_low]} {incr index} {
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] == $index} {
            lappend expected [$layer getName]
        }
    }
}
verdict [expr {$blocked eq $expected}] "comp_slice.lef blocks $blocked (expected $expected)"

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
foreach {corner voltage} {ss 0.63 ff 0.77} {
    set view comp_slice_$corner.lib
    puts "check_handoff: reading $view"
    read_liberty $folder/$view
    set library [sta::find_liberty comp_slice_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell comp_slice]}]
    if {$cell eq "NULL"} {
        verdict 0 "$view holds cell comp_slice in library comp_slice_$corner"
        continue
    }
    set liberty_pins {}
    foreach port [get_lib_pins comp_slice_$corner/comp_slice/*] {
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
    set found [regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} [read $stream] -> nominal]
    close $stream
    verdict [expr {$found && $nominal == $voltage}] "$view is characterized at [expr {$found ? $nominal : {no}}] V ($voltage V expected)"
}

if {$misses} {
    puts "check_handoff: FAIL, $misses checks missed"
    exit 1
}
puts "check_handoff: PASS"
