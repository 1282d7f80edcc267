# Compositor slice bit-slice registers

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/slice_rule.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Sort the lane registers by region and stage
# Stage columns run from east to west in the body of each slice (E1 next to the east end,
# E7 furthest west), so that each stage's logic lies between two columns.
set registers [dict create]
set stray {}
foreach inst [$block getInsts] {
    set key [slice_key [$inst getName] [[$inst getMaster] getName]]
    if {$key eq ""} {
        continue
    }
    if {$key eq "unnamed"} {
        lappend stray [$inst getName]
        continue
    }
    dict lappend registers $key [list [slice_stage [$inst getName]] $inst]
}
if {[llength $stray]} {
    puts "ERROR: [llength $stray] lane registers outside the naming rule, for example [lrange $stray 0 4]"
    exit 1
}

# Map the free sites of the lane region row by row
set site 54
set row_height 270
array set row_orient {}
array set row_first {}
array set row_last {}
array set taken {}
set boxes [slice_boxes $block]
set lane_west [$core xMin]
set lane_east [lindex [dict get $boxes lane_0_end] 2]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $lane_west || [$box xMin] >= $lane_east} {
        continue
    }
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set row_orient($index) [$row getOrient]
    set row_first($index) [expr {[$box xMin] / $site}]
    set row_last($index) [expr {min([$box xMax], $lane_east) / $site - 1}]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    for {set x [expr {[$box xMin] / $site}]} {$x < [$box xMax] / $site} {incr x} {
        set taken($index,$x) 1
    }
}

# Place one register on the free span nearest its target, in the rows given
proc place_register {inst rows target} {
    global site core row_height row_orient row_first row_last taken
    set width [expr {[[$inst getMaster] getWidth] / $site}]
    for {set step 0} {$step < 4000} {incr step} {
        set x [expr {$target + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        foreach index $rows {
            if {![info exists row_first($index)] || $x < $row_first($index) || $x + $width - 1 > $row_last($index)} {
                continue
            }
            set free 1
            for {set s $x} {$s < $x + $width} {incr s} {
                if {[info exists taken($index,$s)]} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            for {set s $x} {$s < $x + $width} {incr s} {
                set taken($index,$s) 1
            }
            $inst setOrient $row_orient($index)
            $inst setLocation [expr {$x * $site}] [expr {[$core yMin] + $index * $row_height}]
            $inst setPlacementStatus FIRM
            return
        }
    }
    puts "ERROR: no free site for [$inst getName] in rows $rows"
    exit 1
}

# Rows of a region, ordered from its middle outwards
proc region_rows {box} {
    global core row_height
    set south [expr {([lindex $box 1] - [$core yMin]) / $row_height}]
    set north [expr {([lindex $box 3] - [$core yMin]) / $row_height}]
    set middle [expr {($south + $north - 1) / 2.0}]
    set rows {}
    for {set index $south} {$index < $north} {incr index} {
        lappend rows [list [expr {abs($index - $middle)}] $index]
    }
    return [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
}

# Place the channel registers first, then the lane-wide ones around their band's middle
# The registers are placed here and set FIRM, and no region object is created, because the
# global placer treats every region as a fence and would keep the multipliers out of the slices.
set placed 0
foreach pass {slice lane} {
    dict for {key members} $registers {
        if {![string match ${pass}_* $key]} {
            continue
        }
        set box [dict get $boxes $key]
        set rows [region_rows $box]
        set west [expr {[lindex $box 0] / $site}]
        set east [expr {[lindex $box 2] / $site}]
        set columns [expr {$east - $west}]
        foreach entry [lsort -integer -index 0 $members] {
            lassign $entry stage inst
            if {[string match *_end $key]} {
                set target [expr {($west + $east) / 2}]
            } else {
                set target [expr {$east - round(($stage - 0.5) * $columns / 7.0)}]
            }
            place_register $inst $rows $target
            incr placed
        }
    }
}
puts "slices: $placed registers placed in [dict size $registers] regions and fixed"

write_db $flow_dir/slices.odb
