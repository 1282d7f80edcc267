# Floorplan and scan targets

source flow/settings.tcl
source flow/scripts/slice_rule.tcl
set database build/flow/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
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

# Check the flow's settings against the specification's targets
verdict [expr {$core_utilization == 0.54}] "starting utilization setting $core_utilization"
verdict [expr {$die_aspect == 2.0}] "die aspect setting $die_aspect"
verdict [expr {$scan_chains == 24 && $scan_chain_limit <= 600}] "scan settings: $scan_chains chains of at most $scan_chain_limit"
verdict [expr {$signal_layers eq {M1 M7} && $supply_layers eq {M8 M9}}] "routing layers: signals $signal_layers, supply $supply_layers"

# Measure the die and the utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $unit}]
set die_height [expr {[$die dy] / $unit}]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - 2.0) <= 0.02}] [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
    verdict 0 "the database holds no synthesized cell area"
} else {
    set start [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}]
    verdict [expr {abs($start - 54.0) <= 3.0}] [format "utilization at the floorplan %.1f%% (54%% +/- 3)" $start]
}
puts [format "check_floorplan: placed utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Check the bank row: R0, flush with the core's south edge, in order, each with its channel
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
}
set banks [lsort -integer -index 0 [lsort -integer -index 1 $banks]]
set order {}
foreach bank $banks {
    set inst [lindex $bank 2]
    set name [$inst getName]
    regexp {_(c[01]_p[01]|p[01])[._]} $name -> tag
    lappend order $tag
    verdict [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] "$name is [$inst getPlacementStatus] in [$inst getOrient]"
}
verdict [expr {$order eq {p0 p1 c0_p0 c0_p1 c1_p0 c1_p1}}] "bank order from west to east, south first: $order"

set south [$core yMin]
foreach bank $banks {
    set inst [lindex $bank 2]
    set box [$inst getBBox]
    set below 0
    foreach other $banks {
        set near [[lindex $other 2] getBBox]
        set gap [expr {[$box yMin] - [$near yMax]}]
        if {$gap >= round($clip_stack_gap * $unit) && $gap < round(($clip_stack_gap + 0.048) * $unit) && [$near xMin] == [$box xMin]} {
            set below 1
        }
    }
    verdict [expr {[$box yMin] == $south || $below}] "[$inst getName] sits on the core's south edge or one stacking gap (within an M4 pitch) above the bank below"

    # Measure the free channel west of the bank
    set channel_west [$core xMin]
    foreach other $banks {
        set near [[lindex $other 2] getBBox]
        if {[$near xMax] <= [$box xMin] && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
            set channel_west [expr {max($channel_west, [$near xMax])}]
        }
    }
    set width [expr {([$box xMin] - $channel_west) / $unit}]
    verdict [expr {$width >= 7.5}] [format "%s has %.2f um free on its west side" [$inst getName] $width]

    # Look for the soft blockage that keeps global placement out of the channel
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMax] == [$box xMin] && [$area xMin] <= [$box xMin] - round(7.5 * $unit) && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    verdict $covered "[$inst getName] has a soft keep-out over its channel"
}

# Check the pin sides, the layer and the order of the pixel lanes
# Lane l takes pixels l, l + lanes and so on, so the pins are grouped by pixel modulo the lanes.
set lanes [llength [slice_lanes $block]]
set wrong {}
set west_pins {}
set lane_low {}
set lane_high {}
set pixel_top 0
set command_low 1e12
set layers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    foreach shape [[lindex $pins 0] getBoxes] {
        dict set layers [[$shape getTechLayer] getName] 1
    }
    set side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "other")}]
    set wanted [expr {[regexp {^(tile_|scan_out)} $name] ? "east" : "west"}]
    if {$side ne $wanted} {
        lappend wrong "$name on $side"
    }
    set y [$box yMin]
    if {$side eq "west"} {
        lappend west_pins $y
    }
    if {[regexp {^pix_data\[([0-9]+)\]} $name -> bit]} {
        set pixel [expr {$bit < 128 ? $bit / 32 : ($bit - 128) / 8}]
        set lane [expr {$pixel % $lanes}]
        dict set lane_low $lane [expr {[dict exists $lane_low $lane] ? min($y, [dict get $lane_low $lane]) : $y}]
        dict set lane_high $lane [expr {[dict exists $lane_high $lane] ? max($y, [dict get $lane_high $lane]) : $y}]
        set pixel_top [expr {max($pixel_top, $y)}]
    }
    if {[string match cmd_* $name]} {
        set command_low [expr {min($command_low, $y)}]
    }
}
verdict [expr {![llength $wrong]}] "pin sides by prefix [lrange $wrong 0 5]"
verdict [expr {[dict keys $layers] eq $pin_layer}] "pins on [dict keys $layers]"
set ordered [expr {[dict size $lane_low] == $lanes}]
for {set lane 1} {$lane < $lanes} {incr lane} {
    if {[dict get $lane_low $lane] <= [dict get $lane_high [expr {$lane - 1}]]} {
        set ordered 0
    }
}
verdict $ordered "pix_ pins in lane order from south to north, $lanes lanes"

# Check the west edge's pin density against the M4 pitch
set west_pins [lsort -integer $west_pins]
set closest 1e12
for {set index 1} {$index < [llength $west_pins]} {incr index} {
    set closest [expr {min($closest, [lindex $west_pins $index] - [lindex $west_pins [expr {$index - 1}]])}]
}
set closest_tracks [expr {$closest / $unit / 0.048}]
verdict [expr {$closest_tracks >= 4}] [format "west pins at least 4 M4 tracks apart, closest %.1f" $closest_tracks]
verdict [expr {$command_low > $pixel_top}] "cmd_ pins above the pixel lanes"

# Check the supply layers and the signal wiring
set supply_pins {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                dict set supply_pins [[$shape getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {[dict keys $supply_pins] eq "M9"}] "supply pins on [dict keys $supply_pins]"
set high_wires 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            if {[[$piece cget -layer] getRoutingLevel] > 7} {
                incr high_wires
            }
        }
    }
}
verdict [expr {$high_wires == 0}] "no signal wiring above M7 ($high_wires shapes)"

# Trace each scan chain from scan_in through buffers to scan_out
# A chain hop follows the QN net, and any buffers or inverters on it, to the one SI pin that
# it reaches, and the chain ends where it reaches its scan_out port.
proc next_hop {net} {
    set pending [list $net]
    set found {}
    set ends {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ends [$port getName]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $found $ends]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set on_chains 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ends {}
    while {$length <= $scan_flops} {
        lassign [next_hop $net] found ends
        if {[llength $found] != 1} {
            break
        }
        set last [lindex $found 0]
        incr length
        set net [[$last findITerm QN] getNet]
    }
    set closed [expr {"scan_out\[$chain\]" in $ends && $length > 0}]
    set synchronizer [expr {$last ne "" && [string match *sync_stage* [$last getName]]}]
    verdict [expr {$closed && $length <= 600 && !$synchronizer}] "chain $chain: $length flops, reaches [expr {$closed ? "scan_out\[$chain\]" : "no scan_out"}]"
    incr on_chains $length
    incr chains
}
verdict [expr {$chains == 24}] "$chains scan chains"
verdict [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"

# Report the verdict
if {$misses} {
    puts "check_floorplan: $misses checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
