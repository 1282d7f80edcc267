# Compositor slice released slack before a functional ECO

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/eco_released.tcl
set patch $::env(ECO_PATCH)
set output $::env(ECO_OUTPUT)
read_db $::env(ECO_INPUT)
read_spef -corner slow $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# Index the registers by their name without the synthesis suffix
set registers [register_index $block]

# Find the registers that the patch reads and the ones that it changes
set leaves {}
set changed {}
set stream [open $patch]
foreach line [split [read $stream] \n] {
    switch [lindex $line 0] {
        cell {
            foreach {pin reference} [lindex $line 3] {
                if {[lindex $reference 0] eq "register"} {
                    dict set leaves [lindex $reference 1] 1
                }
            }
        }
        endpoint {
            dict set changed [[dict get $registers [lindex $line 1]] getName] 1
        }
    }
}
close $stream

# Record the worst released slack from each register that the patch reads
# The repair stage compares it with the slack once the new loads hang on the register.
set stream [open $output w]
puts $stream "# Worst released setup slack at SS from each register that the patch reads, before the ECO"
puts $stream "# Written by flow/scripts/eco_released_slack.tcl"
set count 0
foreach name [lsort [dict keys $leaves]] {
    if {![dict exists $registers $name]} {
        error "eco_released_slack: register $name of the patch is not in the database"
    }
    set inst [dict get $registers $name]
    set slack [released_slack [$inst getName] $changed slow]
    if {$slack ne ""} {
        puts $stream [list released_slack [$inst getName] $slack]
        incr count
    }
}
close $stream
puts "eco_released_slack: [dict size $leaves] registers read by the patch, $count with released paths, written to $output"
