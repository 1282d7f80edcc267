# Scan chains by location

set block [ord::get_db_block]

# Collect the scan flops with their placed centers
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
    puts "ERROR: $total scan flops need chains of $length, over the limit of $scan_chain_limit"
    exit 1
}

# Cut the die into one band a chain from south to north, and order each band from west to east
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set band [lsort -integer -index 1 $band]

    # End the chain on its east-most flop with a synchronous reset
    # scan_out shows the last flop in mission mode, so a data flop there would leave the port
    # unknown after reset. Flops with a reset carry $_SDFF_ or $_SDFFE_ in their names.
    for {set position [expr {[llength $band] - 1}]} {$position >= 0} {incr position -1} {
        if {[regexp {\$_SDFFE?_} [[lindex $band $position 0] getName]]} {
            break
        }
    }
    if {$position < 0} {
        puts "ERROR: chain $chain has no flop with a reset to end on"
        exit 1
    }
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
    puts "stitch: chain $chain has [llength $band] flops"
}
puts "stitch: $total scan flops on $scan_chains chains of at most $length"
