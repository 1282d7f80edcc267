# Released cone count for a functional ECO's bounds

# Counts the cells of the released fan-in cones of the registers that the patch changes, down
# to register outputs, macro outputs and input ports. Only these cells can lose their loads, so
# the count bounds the cells that the ECO stage may sweep.
source flow/scripts/eco_released.tcl
set patch $::env(ECO_PATCH)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Index the registers by their name without the synthesis suffix
set registers [register_index $block]

# Walk back from each changed register input through the combinational cells
set cone {}
set queue {}
set stream [open $patch]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "endpoint"} {
        lappend queue [[[dict get $registers [lindex $line 1]] findITerm [lindex $line 2]] getNet]
    }
}
close $stream
set endpoints [llength $queue]
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
                || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
                lappend queue [$input getNet]
            }
        }
    }
}
puts "eco_cone_count: the released cones of the $endpoints changed register inputs hold [dict size $cone] cells"
