# Scan chains by location

set block [ord::get_db_block]

# Follow a net through buffers and inverters
proc follow_buffers {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            set master [[[$pin getInst] getMaster] getName]
            if {![$pin isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
                continue
            }
            foreach output [[$pin getInst] getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $nets} {
                    lappend nets $next
                }
            }
        }
    }
    return $nets
}

# Find the synchronizer's output flop
# It is the synchronizer flop whose output reaches no other synchronizer flop.
set synchronizer {}
foreach inst [$block getInsts] {
    if {[string first u_reset_sync [$inst getName]] >= 0 && [[$inst getMaster] isSequential]} {
        lappend synchronizer $inst
    }
}
set reset_flops {}
foreach flop $synchronizer {
    set reached {}
    foreach pin [$flop getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend reached {*}[follow_buffers [$pin getNet]]
        }
    }
    set last 1
    foreach net $reached {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [$pin getInst] ne $flop && [$pin getInst] in $synchronizer} {
                set last 0
            }
        }
    }
    if {$last} {
        lappend reset_flops $flop
        set reset_nets $reached
    }
}
if {[llength $synchronizer] < 2 || [llength $reset_flops] != 1} {
    puts "ERROR: expected one output flop among the [llength $synchronizer] reset synchronizer flops, found [llength $reset_flops]"
    exit 1
}
puts "stitch: reset from [[lindex $reset_flops 0] getName] on [llength $reset_nets] nets"

# Collect the scan flops with their placed centers and the cells that clear them
# scan_out shows the last flop of its chain in mission mode, so that flop must be one that the
# reset clears, or the port is unknown after reset. A flop counts as cleared when the cell
# driving its D pin has an input on the reset net. Names cannot tell, because Yosys names every
# synchronous clear $_SDFF_, data conditions included.
set flops {}
set clear_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    foreach pin [$data getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        foreach input [[$pin getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] in $reset_nets} {
                dict set clear_cells $inst [$pin getInst]
            }
        }
    }
}
set total [llength $flops]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
    puts "ERROR: $total scan flops need chains of $length, over the limit of $scan_chain_limit"
    exit 1
}
puts "stitch: [dict size $clear_cells] of $total scan flops are cleared by the reset"

# List the positions of a band's cleared flops, from west to east
proc cleared_positions {band clear_cells} {
    set positions {}
    for {set position 0} {$position < [llength $band]} {incr position} {
        if {[dict exists $clear_cells [lindex $band $position 0]]} {
            lappend positions $position
        }
    }
    return $positions
}

# Cut the die into one band a chain from south to north, and order each band from west to east
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    lappend bands [lsort -integer -index 1 $band]
}

# Lend a cleared flop to every band without one
# Some bands hold no flop that counts as cleared. Over the lane slices there are only data
# registers, and the written bits take the reset through a shared clear one gate further back.
# Such a band takes the cleared flop nearest its east end from a band that keeps another one for
# its own end, so its chain is one flop longer and the lender's one shorter.
set micron [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lindex $bands $chain]
    if {[llength [cleared_positions $band $clear_cells]]} {
        continue
    }
    set east [lindex $band end]
    set lender {}
    for {set other 0} {$other < $scan_chains} {incr other} {
        if {$other == $chain} {
            continue
        }
        foreach position [lrange [cleared_positions [lindex $bands $other] $clear_cells] 0 end-1] {
            set entry [lindex $bands $other $position]
            set distance [expr {abs([lindex $entry 1] - [lindex $east 1]) + abs([lindex $entry 2] - [lindex $east 2])}]
            if {![llength $lender] || $distance < [lindex $lender 2]} {
                set lender [list $other $position $distance]
            }
        }
    }
    if {![llength $lender]} {
        puts "ERROR: chain $chain has no flop that the reset clears, and no other band can lend one"
        exit 1
    }
    lassign $lender other position distance
    set entry [lindex $bands $other $position]
    lset bands $chain [concat $band [list $entry]]
    lset bands $other [lreplace [lindex $bands $other] $position $position]
    puts [format "stitch: chain %d has no flop that the reset clears and takes %s from chain %d, %.1f um from its east end" \
        $chain [[lindex $entry 0] getName] $other [expr {double($distance) / $micron}]]
}

# Stitch each band into its chain
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lindex $bands $chain]
    if {[llength $band] > $scan_chain_limit} {
        puts "ERROR: chain $chain has [llength $band] flops, over the limit of $scan_chain_limit"
        exit 1
    }
    lappend lengths [llength $band]

    # End the chain on its east-most cleared flop
    set position [lindex [cleared_positions $band $clear_cells] end]
    set last_flop [lindex $band $position 0]
    set clear_cell [dict get $clear_cells $last_flop]
    set band [concat [lreplace $band $position $position] [list [lindex $band $position]]]

    # Feed the first flop from scan_in
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    foreach entry $band {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $net
        set output_pin [$flop findITerm QN]
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_net_[$flop getId]"]
            $output_pin connect $net
        }
    }

    # Drive scan_out from the last flop in place of the RTL's tie
    # Synthesis ties each scan_out through a buffer to one shared TIELO cell. The buffer goes,
    # and the tie cell too once it drives nothing.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    foreach pin [$tied getITerms] {
        set driver [$pin getInst]
        set driver_master [[$driver getMaster] getName]
        if {[string match BUF* $driver_master]} {
            set constant [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$constant getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
                odb::dbNet_destroy $constant
            }
        } elseif {[string match TIELO* $driver_master]} {
            odb::dbInst_destroy $driver
        } else {
            puts "ERROR: scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not by a tie"
            exit 1
        }
    }
    $output disconnect
    odb::dbNet_destroy $tied
    $output connect $net
    puts "stitch: chain $chain has [llength $band] flops and ends on [$last_flop getName], cleared through [$clear_cell getName] ([[$clear_cell getMaster] getName])"
}
puts "stitch: $total scan flops on $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
