# Hand-off abstract

source flow/settings.tcl
set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_OUTPUT)
set work $::env(HANDOFF_WORK)
read_db $database
set block [ord::get_db_block]

# Check that every M9 shape is a supply pin
# The abstract then needs no M9 blockage, and the top can lay its M9 straps on the pins.
set top_layer [lindex $supply_layers end]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $top_layer} {
                lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set strays 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $top_layer} {
                continue
            }
            set covered 0
            foreach pin $pins {
                lassign $pin name x0 y0 x1 y1
                if {$name eq [$net getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0
                    && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                incr strays
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                if {[[$piece cget -layer] getName] eq $top_layer} {
                    incr strays
                }
            }
        }
    }
}
if {$strays || ![llength $pins]} {
    error "$top_layer holds [llength $pins] pin shapes and $strays shapes that are no pin"
}
puts "handoff: [llength $pins] supply pin shapes on $top_layer, no other shape there"

# Write the abstract with every occupied layer blocked
set abstract $work/comp_slice_bloated.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Keep the blockages on the routing layers up to M8
# The tool also blocks the implant layers and M9. M8 stays blocked because it holds the
# block's own mesh, which has no pins.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]
set stream [open $abstract]
set text [read $stream]
close $stream
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    error "$abstract has no OBS section"
}
set kept {}
set blocked {}
set keep 0
foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "$abstract blocks layer $name, which the technology does not have"
        }
        set level [$layer getRoutingLevel]
        set keep [expr {$level >= $lowest && $level <= $highest}]
        if {$keep} {
            lappend blocked $name
        }
    } elseif {![regexp {^\s*(RECT|POLYGON) [^;]*;$} $line]} {
        error "$abstract has an OBS line that is not read: $line"
    }
    if {$keep} {
        lappend kept $line
    }
}
set obstruction "\n  OBS\n[join $kept \n]\n  END\n"
set text [string replace $text {*}$whole $obstruction]
set stream [open $output w]
puts -nonewline $stream $text
close $stream

# Report the abstract
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
    }
}
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
puts [format "handoff: wrote %s (%d bytes), %.2f x %.2f um, %d signal pins, supply pins on %s, blockages on %s" \
    $output [file size $output] [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] \
    $signals $top_layer [join $blocked " "]]
