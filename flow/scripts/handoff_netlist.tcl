# Hand-off netlist

set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_OUTPUT)
read_db $database
set block [ord::get_db_block]

# Find the cells without a signal pin
# Taps, fill and decaps only join the supplies, and the GDS holds them.
set physical {}
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach name [dict keys $counts] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $name
    }
}

# Write the netlist without them
write_verilog -remove_cells $physical $output

# Report the netlist
set removed 0
set kinds {}
foreach name $physical {
    incr removed [dict get $counts $name]
    lappend kinds "$name [dict get $counts $name]"
}
set kept [expr {[llength [$block getInsts]] - $removed}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        incr ports
    }
}
puts [format "handoff: wrote %s (%d bytes), %d instances, %d signal ports, left out %d physical-only cells (%s)" \
    $output [file size $output] $kept $ports $removed [join $kinds ", "]]
