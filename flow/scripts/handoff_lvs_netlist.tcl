# Hand-off LVS netlist

set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_OUTPUT)
read_db $database
set block [ord::get_db_block]

# Count the devices of each cell in the kit's netlists
if {![info exists ::env(PDK_ROOT)]} {
    error "PDK_ROOT is not set, so the cell netlists can't be found"
}
set devices {}
foreach flavor {R L SL} {
    set path $::env(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_$flavor.cdl
    set stream [open $path]
    set cell ""
    foreach line [split [read $stream] \n] {
        if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> cell]} {
            dict set devices $cell 0
        } elseif {[regexp -nocase {^\.ends} $line]} {
            set cell ""
        } elseif {$cell ne "" && [regexp -nocase {^[mrcdq]\S*\s} $line]} {
            dict incr devices $cell
        }
    }
    close $stream
}
puts "handoff: [dict size $devices] cells in the kit's netlists"

# Leave out the physical cells that hold no device
# Fill and taps only carry the rails and the wells, so a netlist extracted from the GDS has
# nothing for them. A cell with a signal pin and every macro are always kept.
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set removed {}
set kept_physical {}
foreach name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $name]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
            set signal 1
        }
    }
    if {$signal || [$master isBlock]} {
        continue
    }
    if {[dict exists $devices $name] && [dict get $devices $name] > 0} {
        lappend kept_physical "$name [dict get $counts $name]"
    } else {
        lappend removed $name
    }
}

# Write the netlist with the supply ports and every supply pin
write_verilog -include_pwr_gnd -remove_cells $removed $output

# Report the netlist
set left_out 0
set kinds {}
foreach name $removed {
    incr left_out [dict get $counts $name]
    lappend kinds "$name [dict get $counts $name]"
}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
if {[llength $supplies] != 2} {
    error "the block has supply ports {$supplies}, not VDD and VSS"
}
puts [format "handoff: wrote %s (%d bytes), %d instances, supply ports %s, kept %d device-holding physical cells (%s), left out %d cells without devices (%s)" \
    $output [file size $output] [expr {[llength [$block getInsts]] - $left_out}] [join [lsort $supplies] " and "] \
    [tcl::mathop::+ 0 {*}[lmap item $kept_physical {lindex $item 1}]] [join $kept_physical ", "] $left_out [join $kinds ", "]]
