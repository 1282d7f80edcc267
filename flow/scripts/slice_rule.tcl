# Bit-slice naming rule
#
# A register of comp_lane is named e<N>_<what>, with the suffix _c<C> when it belongs to
# channel C, and its bit i belongs to slice bit i mod 8. Channel registers go to the slice of
# their lane, channel and bit, and lane-wide registers to the band of their lane's 32 slices.
# Registers that take the selected bank data (e1_word, e1_clip) or drive it (e8) go to the east
# end of their slice or band, next to the bank row. Synthesis may name a register after the lane
# output that it drives: bit 8 * C + b of out_color_e7 or out_color_e8 is then channel C, bit b,
# and out_cov is lane-wide. Slice 32 * lane + 8 * channel + bit is
# stacked from the south edge of the core in the order of the banks' data pins.

# Region key of one instance: empty for a cell outside the lanes, "unnamed" for a lane
# register that the rule cannot place
proc slice_key {name master} {
    if {![regexp {^(SDF|DFF)} $master]} {
        return ""
    }
    set name [string map {\\ ""} $name]
    if {![regexp {^(.*u_lane[^.]*)\.(.*)$} $name -> prefix register]} {
        return ""
    }
    set numbers [regexp -all -inline {[0-9]+} $prefix]
    if {![llength $numbers]} {
        return unnamed
    }
    set lane [lindex $numbers end]
    if {[regexp {^out_(color|cov)_e([78])(?:\[([0-9]+)\])?\$} $register -> kind stage bit]} {
        set end [expr {$stage == 8 ? "_end" : ""}]
        if {$kind eq "cov"} {
            return lane_$lane$end
        }
        return slice_${lane}_[expr {$bit / 8}]_[expr {$bit % 8}]$end
    }
    if {![regexp {^(e[1-8]_[A-Za-z0-9_]+?)(?:_c([0-3]))?(?:\[([0-9]+)\])?\$} $register -> base channel bit]} {
        return unnamed
    }
    set end ""
    if {[regexp {^(e1_word|e1_clip|e8_)} $base]} {
        set end _end
    }
    if {$channel eq ""} {
        return lane_$lane$end
    }
    if {$bit eq ""} {
        set bit 0
    }
    return slice_${lane}_${channel}_[expr {$bit % 8}]$end
}

# Lanes that hold registers
proc slice_lanes {block} {
    set lanes {}
    foreach inst [$block getInsts] {
        set key [slice_key [$inst getName] [[$inst getMaster] getName]]
        if {[regexp {^(?:slice|lane)_([0-9]+)} $key -> lane] && $lane ni $lanes} {
            lappend lanes $lane
        }
    }
    return [lsort -integer $lanes]
}

# Region boxes in database units, by key
proc slice_boxes {block} {
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set west [$core xMin]
    set east [expr {round([[odb::dbDoubleProperty_find $block lane_region_urx] getValue] * $unit)}]
    set end_west [expr {$east - round($::slice_end_width * $unit)}]
    set height [expr {round([[odb::dbIntProperty_find $block slice_rows] getValue] * 0.27 * $unit)}]
    set boxes [dict create]
    foreach lane [slice_lanes $block] {
        set band_south [expr {[$core yMin] + 32 * $lane * $height}]
        set band_north [expr {$band_south + 32 * $height}]
        dict set boxes lane_$lane [list $west $band_south $end_west $band_north]
        dict set boxes lane_${lane}_end [list $end_west $band_south $east $band_north]
        for {set channel 0} {$channel < 4} {incr channel} {
            for {set bit 0} {$bit < 8} {incr bit} {
                set south [expr {$band_south + (8 * $channel + $bit) * $height}]
                set north [expr {$south + $height}]
                dict set boxes slice_${lane}_${channel}_$bit [list $west $south $end_west $north]
                dict set boxes slice_${lane}_${channel}_${bit}_end [list $end_west $south $east $north]
            }
        }
    }
    return $boxes
}

# Pipeline stage of a lane register, from its name
proc slice_stage {name} {
    regexp {\.(?:e([1-8])_|out_(?:color|cov)_e([78]))[^.]*$} [string map {\\ ""} $name] -> stage output_stage
    return [expr {$stage ne "" ? $stage : $output_stage}]
}
